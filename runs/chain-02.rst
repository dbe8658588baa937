chain-02: the SLVT share at placement
=====================================

The placed database of the last chain-01 run (66,064 cells) had too many
SLVT cells. ABC maps each cone to the fastest cell it finds among the
three flavours, and the SLVT cells cost no more area than the LVT ones,
so about a third of the netlist came out SLVT, against the
specification's 28% a level. The figures below count every instance with
a flavour, taps included (70,192), in sessions on that one database.

We first tried the resizer's own recovery, ``repair_timing
-recover_power 100 -setup_margin 20``::

   [INFO RSZ-0141] Resized 3958 instances.
   after: SLVT 28.0% of 70192
   tns max -4826.4

That leaves no margin to the limit and loses 4.8 ns of TNS, so it was
dropped. ``vt_recover.tcl`` instead swaps each SLVT cell for its LVT
twin, best slack first, and undoes the swap when the worst slack through
the cell falls under 30 ps. Checking only the cell's own output pins was
not enough::

   Vt recovery: 15944 of 21437 SLVT cells to LVT, SLVT now 7.8% of 70192 cells
   worst slack max -181.8

because every swap also changes the input capacitance that the cell's
drivers see, and with fifteen thousand swaps that slowed the paths
through those drivers. The check now includes the output pins of the
drivers of every input::

   Vt recovery: 15813 of 21437 SLVT cells to LVT, SLVT now 8.0% of 70192 cells
   took 337 s
   worst slack max -18.3
   tns max -46.8

.. list-table::
   :header-rows: 1

   * - variant
     - SLVT share
     - WNS (ps)
     - TNS (ps)
   * - as placed
     - 30.5%
     - -18.7
     - -52.5
   * - ``repair_timing -recover_power``
     - 28.0%
     - -18.7
     - -4,826
   * - own swap, own pins checked
     - 7.8%
     - -181.8
     - -45,690
   * - own swap, drivers checked too (kept)
     - 8.0%
     - -18.3
     - -46.8

The swap runs after detailed placement, since it needs placement
parasitics and adds about six minutes, which CI (through global
placement) does without. The stages after placement repair with every
flavour again, so the share has to be counted on the final database;
that was not done here.

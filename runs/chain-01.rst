chain-01: first synthesis and placement of csm_chain
=====================================================

The first synthesis of the complete partition sized the outline and showed
how far the netlist is from the planned 26,000 cells. It ran on commit
4d8b12d with the partition RTL as it then stood in the working tree (the
datapath committed, the control units still being edited), so its figures
are superseded by chain-03. It ran through detailed placement.

Synthesis (hierarchical, LVT RVT SLVT, no adder map, ABC for mapping only)
reported::

   64956  1.06E+04 cells
   Chip area for top module '\csm_chain': 10582.681360
   4860  1.42E+03   DFFHQNx1_ASAP7_75t_L

Two and a half times the plan comes mostly from the FFT (11,400 cells
without its 24 multipliers, which add another 21,000), exchange (3,800),
window (3,800), extension (3,800) and egress (3,700). The signoff limit
of 52,000 cells a partition is therefore missed by the RTL as written at
four lanes.

Outline
-------

The outline script derived the core from that netlist, with the 15%
growth that the architecture allows from the scan netlist to the final
database::

   Outline: synthesized cells 7830.8 um2 with 4860 flops, scan adds 355.6 um2
   Outline: 8186.4 um2 x 1.15 = 9414.4 um2 of cells on the final database
   Outline: (9414.4 + 2809.0 of SRAM) / 0.54 = 22635.8 um2 of core
   Outline: derived core 184.464 x 123.120 um

The SRAM row (eight 8.36 um macros and eight 6 um pin channels) then
takes 115 um of the 185 um width, and the top's die grows from the planned
304 x 310 um to about 388 x 368 um.

Timing
------

Floorplan repair found 2 endpoints failing by 11.7 ps without wires and
fixed them with one Vt swap. After detailed placement ORFS reported::

   tns max -32.46
   wns max -9.78

Two later runs on the RTL as it kept changing (5,397 and then 5,459
flops) read -22.2 and -18.7 ps, all on one path group inside ``u_fft``,
and 33.8% and 32.4% of the cells SLVT, against the specification's 28%.
chain-02 takes that up.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - cells
     - 64,956
     - 65,104 to 66,064
   * - flops
     - 4,860
     - 5,397 to 5,459 as the RTL grew
   * - WNS, TNS (ps)
     - -11.7 at floorplan
     - -9.8, -32.5 (first) to -18.7, -52.5 (last)
   * - SLVT share
     - 41% of mapped cells
     - 32.4% to 33.8%

Not run: clock tree, routing, hold, and the views for the top.

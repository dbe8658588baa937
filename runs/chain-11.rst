chain-11: the partition of the signoff build
============================================

The partition of the build behind ``make signoff``, made in a new clone
of main with ``build`` a new, empty folder (a link to a folder under
/var/cache), on a new machine of the same kind as chain-10's. Its stages
were made by ``make -j1 NUM_CORES=8`` of ``chain-synth`` through
``chain-views-final`` (the stages of ``signoff-build-chain``) at commit
7c8ca7a. ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same
clone at commit c030faf; no partition input differs between the two
commits, and it found every partition stage up to date ("Nothing to be
done", ``content_dates: 0 inputs with new content``).

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - setup WNS (ps)
     - hold (ps)
     - notes
   * - synthesis
     - 2
     - \-
     - \-
     - 51,891 cells
   * - floorplan
     - 1
     - \-
     - \-
     - 168.048 x 112.860 um
   * - placement
     - 7
     - \-
     - \-
     - six chains of 815 to 816 flops
   * - clock tree and repair
     - 5
     - \-
     - \-
     -
   * - global and detailed route
     - 24
     - \-
     - \-
     - 0 violations
   * - final report, extracted
     - 5
     - +25.4
     - \-
     -
   * - ECO, clock and hold rounds
     - 21
     - +26.0
     - \-
     - 27 hold buffers
   * - views, one corner a session
     - 1
     - \-
     - \-
     - LEF and Liberty at the slow, fast and typical corners

Every figure read here equals chain-10's, so the flow repeats exactly at
eight threads on this machine too. The stages took about half of
chain-10's time.

Sign-off
--------

``signoff run -j 3 --record`` on the ECO variant, from ``make signoff``,
beside the top's build, 34 minutes:

::

   PASS  slack        72 of 72 items passed, 999 s
           note: paths that touch fakeram7_256x32 are estimates: the timing views are typical only
   PASS  electrical   25 of 25 items passed, 999 s
           note: neither Liberty nor the SDC limits fanout
   PASS  ir           2 of 2 items passed, 1087 s
   PASS  drc          3 of 3 items passed, 1867 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
           note: 25082 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       20 of 20 items passed, 1938 s
   PASS  mutants      2 of 2 items passed, 2018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (func and capture, SS)
     - +26.0 ps
   * - hold slack, worst mode and corner (FF)
     - +5.0 ps
   * - clock skew, port skew, clock slew
     - 39.0 ps, 24.5 ps, 40.7 ps
   * - insertion at SS (mean arrival)
     - 234.4 ps
   * - utilization, die area
     - 54.4%, 18,965.9 um2 (goal at most 18,966 um2)
   * - power at the workload (TT), static drop
     - 52.5 mW, 0.454% (3.18 mV)
   * - drc
     - 0 violations on 41 of 204 windows (sampled)

The record check (main figures within 2% of runs/signoff.csv) read not
applicable in this run with ``--record``, which writes that file itself;
the figures it wrote equal those already there from chain-10, so the
file did not change. The SRAMs' timing views
are typical only, so paths, power and drop through them are estimates.

drc with other seeds
--------------------

``signoff run signoff/csm_chain.toml --only drc --seed N`` on the same
GDS, each into a folder of its own (build/signoff-drc2, build/signoff-drc3),
two threads each, after the sign-off. The window centres come from each
run's window files (scripts/drc_windows.py):

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - result
     - markers in rules that stock blocks break too (not judged)
   * - sign-off (default draw)
     - 41
     - PASS, 0 violations
     - 25,082 in 14 rules
   * - ``--seed 2``
     - 41
     - PASS, 0 violations
     - 23,978 in 14 rules
   * - ``--seed 3``
     - 41
     - PASS, 0 violations
     - 25,267 in 15 rules

The three draws covered 91 different windows of the 204, the same
windows and marker counts as chain-10's draws, so 113 windows of the
partition have never been checked.

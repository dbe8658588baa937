release-1.0: the block as handed over
=====================================

Release 1.0 is the block at two FFT lanes from the run of record in
runs/top-20.rst: one ``make signoff`` from a clean checkout at commit
e4d36c3, which built the partition chain-12 and the top top-20. This
record gives the release checks that followed on those databases.

Commits
-------

The run of record was made at e4d36c3. The release sign-off ran at
c35b46b, which adds to e4d36c3 only documents, run records,
runs/signoff.csv as ``--record`` wrote it, and the shift-power files
(tb/csm_chain_shift_tb.sv, tb/csm_top_shift_tb.sv,
designs/csm_chain_shift.json, designs/csm_top_shift.json,
signoff/csm_chain_shift.toml, signoff/csm_top_shift.toml and the
``power-shift-signoff`` target in mk/power.mk). Neither ``make signoff``
nor the configurations signoff/csm_chain.toml and signoff/csm_top.toml
read any of these, as ``git diff --stat e4d36c3 c35b46b`` shows.

Sign-off
--------

``signoff run --release`` ran on each level at c35b46b from the checkout
of the run of record, each into its own folder, the partition at three
jobs beside the top at nine::

   signoff run -j 3 --release -D results=build/flow/csm_chain/results/asap7/csm_chain/eco \
       --out build/signoff-release2/csm_chain signoff/csm_chain.toml
   signoff run -j 9 --release -D results=build/flow/csm_top/results/asap7/csm_top/eco \
       -D chain=build/flow/csm_chain/results/asap7/csm_chain/eco -D views=build/flow/csm_chain/views \
       --out build/signoff-release/csm_top signoff/csm_top.toml

Both passed, in 43 and 48 minutes::

   SIGNOFF PASS csm_chain: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release judged one check more than the run of record at each level,
record, which compares the main figures with runs/signoff.csv (19 of 19
items at the top). It found nothing that the ordinary run had not judged.
The partition's release had also been run once at e4d36c3 while the top
was being built (build/signoff-release/csm_chain, SIGNOFF PASS, 29
checks). The figures are those of runs/top-20.rst: setup +20.8 ps at SS
and hold +7.8 ps at FF at the top, +26.0 ps and +5.0 ps in the partition,
IR 1.70% and 0.454%, power 249.4 mW and 52.5 mW at the workload
(estimates), and ``make measure`` passing every check.


drc
---

drc ran alone with two further seeds on the GDS of the run of record at
each level, at commit e4d36c3, each into its own folder
(``signoff run --only drc --seed N``, build/signoff-drcN/LEVEL). Every run
passed with no violation.

.. list-table::
   :header-rows: 1

   * - level, draw
     - windows checked
     - markers in rules that stock blocks break too (not judged)
     - minutes
   * - partition, default (sign-off)
     - 41 of 204
     - 25,082
     - in the sign-off
   * - partition, seed 2
     - 41 of 204
     - 23,978
     - 11
   * - partition, seed 3
     - 41 of 204
     - 25,267
     - 11
   * - top, default (sign-off and release)
     - 288 of 1,440
     - 443,810
     - in the sign-off
   * - top, seed 2
     - 288 of 1,440
     - 438,144
     - 103, at two jobs
   * - top, seed 3
     - 288 of 1,440
     - 444,205
     - 104, at two jobs

The partition's three draws cover 91 different windows of the 204
(scripts/drc_windows.py), the same windows as chain-11's draws, so 113
of its windows have not been checked. The same count could not be taken
at the top. scripts/drc_windows.py stops on window 242 of the default
draw, whose clip holds no M2 or no M3 and M5 wire to place it by, so the
number of different top windows in the three draws is not known. At most
864 of the 1,440 have been checked.


Views
-----

``make views NUM_CORES=2`` in the checkout of the run of record found both
final databases up to date and wrote every view of both levels in 9
minutes under build/handoff, and ``make views-check`` passed on all 16
items of each level. The three SPEF files of a level are the same
parasitics under each corner's name, so they share one SHA-256. In the
top's slow timing model the ``clk`` arcs ``min_clock_tree_path`` and
``max_clock_tree_path`` read 336.5 ps and 185.8 ps for a rising edge, the
maximum below the minimum, as in earlier builds. This has not been
explained, and the chip takes the block's insertion from the integration
notes instead.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - file under build/handoff
     - bytes
     - SHA-256
   * - ``csm_chain/csm_chain.gds``
     - 80,428,248
     - ``f15161b9ea12da71ba49db976506f8ccf2c42c685dfaa9822eb00548162621b6``
   * - ``csm_chain/csm_chain.lef``
     - 160,791
     - ``1874faacf451288344f3b15c05458ab98737cea018206a8afd3fe842d38e5e16``
   * - ``csm_chain/csm_chain.v``
     - 11,216,530
     - ``d3caa76687fbb45ff1e9e587163275cedd17c60cc74cd8cbc187b8a7074130e9``
   * - ``csm_chain/csm_chain_bist.sdc``
     - 439,224
     - ``255080a76aa2489332058e7f27c209d466953c3dafc6ff9a840d8bbd24f29613``
   * - ``csm_chain/csm_chain_capture.sdc``
     - 443,420
     - ``f4bd0705c5df21029077c35d23533ecb53975f0102614ead044d487c39181424``
   * - ``csm_chain/csm_chain_fast.lib``
     - 929,211
     - ``c96554c463446934de99f53ef78c65b9bde12bd1d674985bcc6c5fd1486aa720``
   * - ``csm_chain/csm_chain_fast.spef``
     - 79,682,264
     - ``76a9bb08b53afd5b2533398829c2665d26f8e3acbc5705fc56fcc59ad2ad6bd3``
   * - ``csm_chain/csm_chain_func.sdc``
     - 443,420
     - ``29968f0d590a09c2d21c84a4bf8a14c4f192e9d27cea21a854146c3d5d40777a``
   * - ``csm_chain/csm_chain_shift.sdc``
     - 427,448
     - ``b6c42474da9a805f2dccdc02db85d64f6c4d15657f3e400dfd96d1fd12dbffe3``
   * - ``csm_chain/csm_chain_slow.lib``
     - 932,106
     - ``5ce61125f56904c17bea81cae470dbbcea61c5463ae8289fbd4a284a3e6dbbb9``
   * - ``csm_chain/csm_chain_slow.spef``
     - 79,682,264
     - ``76a9bb08b53afd5b2533398829c2665d26f8e3acbc5705fc56fcc59ad2ad6bd3``
   * - ``csm_chain/csm_chain_typical.lib``
     - 930,149
     - ``f5457afc8502b6078099fed99f71de2fc7914832b8cb1a6eca8fb0f005245a28``
   * - ``csm_chain/csm_chain_typical.spef``
     - 79,682,264
     - ``76a9bb08b53afd5b2533398829c2665d26f8e3acbc5705fc56fcc59ad2ad6bd3``
   * - ``csm_top/csm_top.gds``
     - 177,412,298
     - ``6269212a235bf8936c05be5922fd27c26ebd492e345852ee1a77d2bb7a5fac00``
   * - ``csm_top/csm_top.lef``
     - 157,128
     - ``93654393eee4b9cfcef6b458111eb4c376914d80e8f83a08b1cc86c3a1dc988e``
   * - ``csm_top/csm_top.v``
     - 9,998,882
     - ``7c322eb1869cab18572f5478b4f7baa94c51ba3c3f8c39024549697699a57d72``
   * - ``csm_top/csm_top_bist.sdc``
     - 432,026
     - ``6ed067ea458e421cc6302de9c099189277dfecc8f2b53b094e7d737c08fe64e7``
   * - ``csm_top/csm_top_capture.sdc``
     - 431,564
     - ``bd80cef649d2e500cf5946f98d03a4ecc5b6626543e5428bedfa31fa7b29ef0f``
   * - ``csm_top/csm_top_fast.lib``
     - 740,135
     - ``9a9fdb73d7b5896936370a03a102f2f554d3c2b8fbb999dc72f88393733e1a8e``
   * - ``csm_top/csm_top_fast.spef``
     - 91,808,111
     - ``002f39407bdada5920deb73184258f5912afefee88411fb658b64d83052fa7fa``
   * - ``csm_top/csm_top_func.sdc``
     - 431,730
     - ``ab38cca8b1c9581bb6e5f9ea975fdac3a9851a856d06a03b26f2d9b10e481cb4``
   * - ``csm_top/csm_top_shift.sdc``
     - 434,133
     - ``14da44c682778b64774a6f2a1d4ed52da93ae02394cc1cce23d081441b0fa462``
   * - ``csm_top/csm_top_slow.lib``
     - 741,490
     - ``300d2b32513a5eae9a1a251daef4e509b480f589d908360bba1f8ddef409016c``
   * - ``csm_top/csm_top_slow.spef``
     - 91,808,111
     - ``002f39407bdada5920deb73184258f5912afefee88411fb658b64d83052fa7fa``
   * - ``csm_top/csm_top_typical.lib``
     - 740,606
     - ``28bff1bea06142b26d14e1e35a3fce8d8bdeec1ebafce5405a6b2c99033f3401``
   * - ``csm_top/csm_top_typical.spef``
     - 91,808,111
     - ``002f39407bdada5920deb73184258f5912afefee88411fb658b64d83052fa7fa``


Test descriptions
-----------------

``make measure`` in the run of record wrote the test descriptions
(``make test-descriptions``) from the final databases under
build/handoff/test and replayed those same files. ``make
measure-bist-rtl test-selftest`` then ran on them in the same checkout
(1 minute) and passed.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - replayed by
     - result
   * - ``csm_chain_chains.txt``, ``csm_chain_scan.stil``
     - 377,139 and 299,498
     - ``make measure-scan``
     - 6 of 6 chains, 2,452 vectors, 14,700 cell checks, no wrong compare
   * - ``csm_top_chains.txt``, ``csm_top_scan.stil``
     - 2,112,829 and 1,571,408
     - ``make measure-scan``
     - 30 of 30 chains, 2,536 vectors, 75,963 cell checks, no wrong
       compare
   * - ``csm_top_bist.stil``
     - 59,325
     - ``make measure-bist``, ``make measure-bist-rtl``
     - 368 vectors, no wrong compare from three power-up states on the
       netlists; 2,567 to 2,568 core cycles busy on the RTL

Chains are 815 to 816 flops in the partition (6 chains, 6 lockups) and
843 to 844 at the top (30 chains, 2 lockups of its own), as doc/test.rst
states. The files differ from those of top-19 only in the database path
in their headers.


Shift power
-----------

``make power-shift-signoff``'s two sign-off runs were made on the release
databases with ``--only power,ir``, the partition's at 3 jobs (5 minutes)
and then the top's (12 minutes), from a checkout at c35b46b whose build
folder reads the run of record's databases. Both passed their items.

.. list-table::
   :header-rows: 1

   * - scan shift at 100 MHz, TT (estimate)
     - csm_chain
     - csm_top
   * - ``power_mw``
     - 7.152
     - 35.921, each partition copy at 7.152
   * - static drop, VDD
     - 0.041% (0.289 mV)
     - 0.205% (1.44 mV at ``u_chain2``)
   * - static drop, VSS
     - 0.039% (0.270 mV)
     - 0.232% (1.63 mV at ``u_chain3``)

These equal the figures on chain-11 and top-19. The top's run simulates
each partition copy as the partition's final netlist and adds the
partition's figure by ``power.macro_mw``, because with the copies as RTL
sign-off failed the workload (doc/test.rst, "Shift power").


Tried as a new user
-------------------

``bash .ci/run`` ran in a fresh clone of e4d36c3 with an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set, at ``CI_FLOW_CORES=4
CI_SIGNOFF_CORES=3`` beside the 8-thread partition build of the run of
record. It ended ``12 passed, 0 failed`` in 980 seconds. ``make views``
and ``make test-descriptions`` built in the clean checkout of the run of
record without rebuilding a stage. The README left out two things that
this showed, and now says both: ``build`` should be a link to an empty
folder outside the checkout, and the CI's thread counts can be set.
At 911906a, with the release records in, ``bash .ci/run`` ran again in a
fresh clone with an empty HOME at its default threads on an otherwise idle
machine and ended ``12 passed, 0 failed`` in 894 seconds.


What was not run
----------------

- drc beyond the three draws at each level (above).
- The flow's ``make lvs``, which fails as installed. Sign-off's own lvs
  check passed at both levels.
- ``make power-shift`` (OpenSTA's flat cross-check of the shift power)
  was not run on the release databases.
- No ATPG tool is installed, so there is no fault coverage figure, and
  no pattern uses the STIL's capture procedures.


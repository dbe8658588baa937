drc-windows-01: window count on a partition draw
================================================

scripts/drc_windows.py was run on the window files of a real sign-off
draw after it learned to place a window by any of its shapes (design
review H5). The draw is sign-off's drc check alone on the partition's
base GDS of the flow build after Release 1.0, the default draw, two
threads::

    signoff run signoff/csm_chain.toml --only drc -j 2 --out build/signoff-drc-chain \
        -D results=<the build's csm_chain/results/asap7/csm_chain/base>

Sign-off read::

    PASS  drc          3 of 3 items passed, 1332 s
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
            note: 25020 markers lie in 15 rules that stock blocks break too, and are not judged

The script read the die outline from the window files and placed all 41
files in 23 s::

    build/signoff-drc-chain/drc: 41 of the die's 204 windows (17 columns of 9.885 um, 12 rows of 9.405 um)
      window0.gds column 8 row 6 centre (84.02, 61.13)

Its 204 windows are those of sign-off's note, and the 41 windows are
exactly those that hold the 41 centres which the earlier version of the
script computed from the files' M2, M3 and M5. The same 41 files were
then placed again with layers taken out of each file, by a one-off script
that is not kept. The earlier version needs M2 in every file, so it
places none of these sets.

.. list-table::
   :header-rows: 1

   * - layers taken out of every file
     - files placed on their own window
   * - M2
     - 41 of 41
   * - M2, M3 and M5
     - 41 of 41
   * - M1 to M4
     - 41 of 41
   * - every layer but M5 to M9 and the outline
     - 41 of 41

Not run: the top. Its GDS of this build did not exist yet, so the
different top windows of several draws have still not been counted, and
no top window file has yet been placed by this version of the script.

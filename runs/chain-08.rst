chain-08: the partition rebuilt again on a faster machine
=========================================================

The build folder was empty on a new machine (15 cores). The partition was
rebuilt by its make targets alone (``chain-synth`` through ``chain-final``,
then ``chain-eco`` and ``chain-views-final``, each ``make TARGET
NUM_CORES=8``) from the committed files at commit c44cf14; the partition's
RTL, constraints and flow are those of chain-06's sign-off rerun and of
chain-07. Stage times on eight threads: synthesis 2.7 minutes, floorplan 1,
placement 9.5, tree 8, global and detailed route 31, final report and GDS
4.7, ECO 20, views 1.6; 1 hour 19 minutes in all (chain-07: 2.5 hours).

The ECO variant's final report::

   worst slack max 7.81
   worst slack min 4.2
   tns max 0.00

with an empty DRC report after the ECO's route: chain-06's and chain-07's
figures again.

Sign-off of the rebuilt ECO database (``make signoff-chain NUM_CORES=3``,
run beside the top's flow, 42 minutes)::

   PASS  drc          3 of 3 items passed, 1717 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  slack        72 of 72 items passed
   PASS  record       16 of 16 items passed
   figures: synth_cells=64572 cell_area_um2=8715.6 power_mw=56.577 period_ns=0.909
            setup_slack_ns=0.007815 hold_slack_ns=0.004192 timed_endpoints=47612
   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top (top-16) was built on the views that ``chain-views-final`` wrote
from this database.

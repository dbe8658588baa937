chain-07: the partition rebuilt from the committed files on a new machine
==========================================================================

The build folder was empty on a new machine. The partition was rebuilt by
its make targets alone (``chain-synth`` through ``chain-final``, then
``chain-eco`` and ``chain-views-final``, each ``make TARGET NUM_CORES=8``)
from the RTL, constraints and flow of commit 3a397aa, which are those of
chain-06's sign-off rerun at the N6 fix (the partition's files have not
changed since). Stage times on eight threads: synthesis 5 minutes,
floorplan 1.5, placement 17, tree 14, global and detailed route 57, final
report and GDS 8, ECO 50; 2.5 hours in all.

The ECO variant's final report::

   worst slack max 7.8
   worst slack min 4.2
   tns max 0.0

with an empty DRC report after the ECO's route and 53% utilization after
placement: the figures of chain-06 to the tenth of a picosecond, so the
committed files rebuild the signed-off partition. The top was not rebuilt
in this session.

Sign-off of the rebuilt ECO database (``make signoff-chain NUM_CORES=12``,
22 minutes)::

   SIGNOFF PASS csm_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults


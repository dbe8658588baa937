Rondavel-CSM scan and memory BIST
=================================

Every flop of Rondavel-CSM, in the four partitions and in the top, is a
mux-D scan flop on one of 30 chains that start and end at the top's ports.
The 36 SRAMs are tested by a March C- BIST at 1.1 GHz, which the tester
starts and reads back through the IEEE 1149.1 TAP. This document describes
both as the test group uses them, and the files that the repository writes
for it. The function, clocks and modes are given in the Rondavel-CSM
specification (sections "Clocks, resets and modes", "Memory BIST" and
"Scan"), and the ports and TAP codes in the Rondavel-CSM interface
document. The design is built at two FFT lanes. Chain figures below come
from the hand-off files of Release 1.0 in build/handoff/test, which ``make
test-descriptions`` wrote from the final databases of chain-12 (partition)
and top-20 after its ECO (top), the run of record of the release
(runs/top-20.rst).

The practice of the paper "Design for Testability and Power Optimization
in SOC" is followed where this document says so. Its section 2.1 bypasses
each memory in scan through an XOR compression of its inputs, its section
2.2 keeps the BIST and mode logic live in scan rather than shadowed, and
its section 4 reorders the chains by placement.

Hand-off files
--------------

``make test-descriptions`` writes the files below from the final databases
(``6_final.odb`` of the ECO variant of each level, or of another variant
given as ``TOP_RESULTS``) into ``build/handoff/test`` (``TEST_HANDOFF``).
Nothing in them is typed in by hand, so they follow the design when it is
built again, as they did from four lanes to two with other chain lengths.
They are generated files and are not committed, like the other hand-off
views.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``csm_chain_chains.txt``, ``csm_top_chains.txt``
     - every chain of the level in shift order: its ports, length and
       inversion, then each scan flop and lockup latch with its cell,
       clock, edge and polarity
   * - ``csm_chain_scan.stil``, ``csm_top_scan.stil``
     - IEEE 1450 STIL of the level: signals, scan chains with their cells,
       timing, the ``load_unload`` and capture procedures, ``test_setup``
       and a chain test pattern
   * - ``csm_top_bist.stil``
     - IEEE 1450 STIL of the BIST run through the TAP: reset, IDCODE,
       start, a read while busy, the wait, the read-back of the fail map,
       and the start level cleared

The top's chain description lists the partition cells under the partition
instance that holds them (``u_chain0`` to ``u_chain3``), so that it is
the flat order a tester shifts. In the STIL the same cell is named
``u_chain0/`` followed by its name in the partition's netlist, which
itself contains ``/``.

Test modes
----------

Two dedicated ports set the mode, so that no scan of the TAP can change
it.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - shift
     - 1
     - 1
     - load and unload the chains at 100 MHz
   * - capture
     - 1
     - 0
     - launch-on-capture, one clock at a time
   * - bist
     - 0
     - 0
     - March C- started through the TAP, as in functional mode

``test_mode`` does three things only. It puts every SRAM collar in bypass,
it holds each macro's chip enable low, and it bypasses the three reset
synchronizers so that each reset port drives its domain directly. The BIST
controllers, the sequencers, the TAP, the AHB registers and the clock
domain crossings stay live and scanned in test mode, as section 2.2 of
the paper asks. The BIST mux select of every collar, for example, comes
from a scanned sequencer flop, so both legs of the mux are tested by
scan.

Clocks
------

The three clocks are asynchronous in function. In shift the tester drives
all three from one clock, and the shift constraints time them together at
10 ns. In capture each clock runs at its own period.

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - shift
     - capture
   * - ``clk``
     - partitions, profile engine, merge, BIST
     - 10 ns, with ``hclk`` and ``tck``
     - two pulses 909 ps apart
   * - ``hclk``
     - AHB slave, configuration registers
     - 10 ns
     - two pulses 2.5 ns apart
   * - ``tck``
     - TAP
     - 10 ns
     - two pulses 20 ns apart

The capture constraints keep a bound on every crossing between the clocks
but no hold check, so each capture procedure pulses one clock and holds
the other two low.

Chains
------

Chains are stitched after global placement by flow/scripts/scan_stitch.tcl
and ordered by placement, as in section 4 of the paper. Within a level the
flops are grouped by clock (the largest first) and by edge (falling before
rising), cut into columns of equal count and swept in bands of eight rows,
so that a chain starts and ends near the pin edge. The two flops of each
synchronizer stay together, first stage ahead. Wherever a chain changes
clock, and at the end of every partition chain, a lockup latch on the
clock of the flop before it holds that flop's bit for half a cycle
(``DLLx*``, open while the clock is low, after a rising-edge flop, and
``DHLx*`` after a falling one, which does not occur here).

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - flops a chain
     - lockups
   * - partition ``csm_chain``
     - 6
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 816 (chains 0, 2, 3, 5), 815 (chains 1, 4)
     - 6, one at each chain's end
   * - top, own chains
     - 6, chains 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 844, 843 (chain 3)
     - 2, both in chain 5
   * - top, through the partitions
     - 24, chain ``6 + 6p + k`` through chain ``k`` of ``u_chain<p>``
     - ``scan_in[29:6]``, ``scan_out[29:6]``
     - 843 (the partition chain, one top flop at its pin and 26 or 27
       more top flops of ``clk``)
     - the partition's end latch

Besides the 24 flops at the partition pins, the top has 5,695 flops. Its
own chains hold 5,063 of them, and the other 632 are stitched behind the
partition chains. Chain 5 crosses all three clocks: 384
``clk`` flops, the lockup ``scan_lockup_5_0``, 387 ``hclk`` flops, the
lockup ``scan_lockup_5_1``, then 73 ``tck`` flops. The first of those is
the TAP's ``tap_tdo`` flop (position 771), the only falling-edge flop of
the design. The lockup before it opens on the same falling edge, so the
flop takes the bit of the cycle before and holds one bit like any other.

A partition chain ends on its lockup ``scan_lockup_<k>_end``, which drives
the partition pin ``scan_out[k]``. At the top that pin feeds both D and SI
of one rising-edge flop, ``scan_out_flop_<n>`` for chain ``n``, on the
partition's clock. The flop is there because the latch opens on the
falling edge and would leave no room for the 4 ns output budget of shift
(finding R8 of the design review). Since the partition chains are shorter
than the top's own, ``scan_out_flop_<n>`` is followed by top flops of
``clk``, the nearest to the pin first, until the chain comes within one
flop of the mean length of the level, and a buffer after the last of them
drives the top's ``scan_out[n]``. Every one of these flops counts in the
chain's length. The longest chain at the top (844 flops) is 0.12% longer
than the shortest (843), within the 5% of the requirement.

Every ASAP7 scan flop has only a QN output, so the value held inverts
from one flop to the next. The chain description gives the
polarity of each cell against the bit at ``scan_in``, and the STIL marks
each inversion with ``!``. Chains of an odd length invert from
``scan_in`` to ``scan_out``: chains 1 and 4 of the partition, and chain 3
and chains 6 to 29 of the top.

SRAM bypass
-----------

Every SRAM sits in a collar (``csm_sram_256x32``, ``csm_sram_256x256``)
with a BIST mux on all its inputs. In test mode the collar holds the
macro's ``ce_in`` low and drives the read data from an XOR of the selected
inputs, folded to the read width, as section 2.1 of the paper does.

.. list-table::
   :header-rows: 1

   * - SRAM
     - read data in test mode
   * - 256x32
     - ``wdata ^ {addr[7:0], we, ce, 22'd0}``
   * - 256x256
     - ``wdata ^ {addr[7:0], we, ce, 246'd0}``

The XOR is taken after the BIST mux, so the capture of a flop behind the
read port observes the address, write data, write enable and chip enable
of whichever leg the mux selects, and the logic behind the read port (the
bank crossbar in a partition, the read-add-write stages of the profile
engine) gets data that the chains control. The macros themselves hold
their contents in scan and are tested by the BIST only.

Clock gates
-----------

Every clock gate is a ``csm_clock_gate``, an ``ICGx*`` cell with
``scan_en`` on its SE pin: 23 in each partition and 19 in the top, in the
final netlists of chain-12 and top-20. In shift SE holds every gate open,
so every flop shifts. In capture the
gate's enable comes from functional logic, which is itself scanned, so
ATPG controls it and the gated flops capture only when it loaded the
enable high. The enable latch inside the cell is transparent while the
clock is low and is not on a chain.

Section 3 of the paper also gates the flop outputs toward the logic in
shift to save test power. That is not done here. Every flop toggles its
fanout in shift, and the section "Shift power" below says how the power
that this costs is taken.

Resets in test mode
-------------------

Every flop has a synchronous reset or none, since no ASAP7 scan flop has
an asynchronous one. In test mode ``csm_reset`` hands ``rst_n``,
``hresetn`` and ``trst_n`` straight to their domains, past the release
synchronizers and the partitions' three-stage reset pipeline, so a reset
is data at the D input of the flops that it resets. In shift it has no
effect, because SE selects SI. In capture each reset port is a primary
input that ATPG sets like any other, and the synchronizer flops are on the
chains. The STIL holds the resets high in ``test_setup`` and
``load_unload``.

Shift and capture procedures
----------------------------

The STIL of each level gives the procedures below. Inputs change at 0 ns
of a vector and outputs are strobed before the rising edge, which comes
late in the vector, so that the tester stays within the 4 ns budgets that
the shift constraints count from the rising edge before. The clock is high
for 3 ns only. That leaves every chain path at least the time that the
shift constraints give it, since no chain path is launched on a rising
edge and captured on a falling one.

.. list-table::
   :header-rows: 1

   * - waveform table
     - period
     - inputs
     - clock rises
     - clock falls
     - outputs strobed
   * - ``shift``
     - 10 ns
     - 0 ns
     - 6.5 ns
     - 9.5 ns
     - 5 ns
   * - ``capture_clk``
     - 909 ps
     - 0 ns
     - 227 ps
     - 681 ps
     - 454 ps
   * - ``capture_hclk``
     - 2.5 ns
     - 0 ns
     - 625 ps
     - 1.875 ns
     - 1.25 ns
   * - ``capture_tck``
     - 20 ns
     - 0 ns
     - 5 ns
     - 15 ns
     - 10 ns

.. list-table::
   :header-rows: 1

   * - procedure
     - vectors
   * - ``test_setup``
     - ``test_mode`` 1, ``scan_en`` 0, clocks low, resets high, other
       inputs low but ``det_ready`` and ``ahb_hready`` high
   * - ``load_unload``
     - ``scan_en`` 1 with the clocks low, then one shift vector for each
       flop of the longest chain (816 in the partition, 844 at the top),
       all clocks pulsed, every ``scan_in`` driven and every ``scan_out``
       strobed
   * - ``capture_<clock>``
     - ``scan_en`` 0 for one shift vector with the clocks low, the
       primary inputs forced and the outputs measured in the shift table,
       then a launch and a capture pulse of that clock in its capture
       table
   * - pattern ``chain_test``
     - three loads of seeded random data, each unloading the one before

A chain shorter than the longest is padded at the start of its scan-in
data. Scan data is given in the order in which it is shifted, so the first
character of a ScanIn string ends in the cell nearest ``scan_out``, and
the first character of a ScanOut string is the value of that cell before
the shift. ATPG patterns are not part of the hand-off. No ATPG tool is
installed here, so there is no fault coverage figure.

Shift power
-----------

The power in shift and the static drop at that power are taken by
sign-off's own power and ir checks, run with ``--only power,ir`` on two
configurations, signoff/csm_chain_shift.toml for the partition and
signoff/csm_top_shift.toml for the top. Their workload is the one run
(``test=shift``) of a shift testbench of the level,
tb/csm_chain_shift_tb.sv or tb/csm_top_shift_tb.sv, which
designs/csm_chain_shift.json and designs/csm_top_shift.json name. Sign-off
simulates that run on the final netlist, extracts the parasitics itself
and gives the power at the typical corner with the shift constraints, in
which ``clk``, ``hclk`` and ``tck`` all have a 10 ns period. ``make
power-shift-signoff`` runs the partition first, since the top needs its
figure, and then the top. It is not part of ``make signoff``::

    signoff run -j 3 --only power,ir -D results=build/flow/csm_chain/results/asap7/csm_chain/eco \
        --out build/signoff/csm_chain-shift signoff/csm_chain_shift.toml
    signoff run -j 3 --only power,ir -D results=build/flow/csm_top/results/asap7/csm_top/eco \
        -D chain=build/flow/csm_chain/results/asap7/csm_chain/eco -D views=build/flow/csm_chain/views \
        --out build/signoff/csm_top-shift signoff/csm_top_shift.toml

Each testbench drives only the ports of its level. It resets every domain
in functional mode with the clocks running, raises ``test_mode`` for one
vector with the clocks low, as ``test_setup`` does, and then shifts three
loads as ``load_unload`` does. A load is one vector with ``scan_en`` high
and the clocks low, then one vector of the ``shift`` waveform table for
each flop of the longest chain (816 in the partition, 844 at the top),
with random data on every ``scan_in`` and the clocks pulsed together.
Every other input is held as in ``test_setup``. The testbench judges no
output, because it also runs on the RTL, which has no chains.

The power is taken over the second and third loads, from the testbench's
figure ``second_load_ns`` to ``shift_end_ns``. There random data leaves
the chains as it enters, and the partition's scan flop outputs make 0.50
transitions a cycle on average. The first load shifts out the state after
power-up and reset, in which neighbouring flops mostly hold the same
value. Every scan flop takes the QN of the one before it, so it toggles in
every cycle in which both hold the same value, and the first load draws
more. Run with ``-D from=shift_start_ns -D to=second_load_ns``, the
partition's configuration takes that load alone.

At the top, sign-off simulates a hardened block as its RTL, which has no
chains. With the partitions as RTL, the top's chains drove the RTL copies'
pins with random data, and the workload failed on an assertion of the
partition::

    error run: the workload test=shift fails on the final netlist: %Error: csm_bank_xbar.sv:170: Assertion failed in csm_top_shift_tb.dut.u_u_chain0.u_xbar.bist_alone: 'assert' failed.

signoff/csm_top_shift.toml therefore gives ``csm_chain`` the partition's
final netlist as its model. The four copies then shift in the top's
simulation, and the top's flops behind them take random data. Sign-off
counts a block that has a model at its Liberty power, which the
partition's timing model does not give, so ``power.macro_mw`` adds the
``power_mw`` of the partition's run to each copy. The top's figure is its
own cells at their simulated activity, the profile SRAMs at their Liberty
power and four times the partition's figure. ``make power-shift-signoff``
stops before the top when the partition figure in the top's configuration
differs from the partition run's.

Test mode holds every SRAM's ``ce_in`` low, so neither configuration adds
``power.macro_mw`` to the SRAMs. Each draws what its Liberty gives for the
clock pin and leakage, 0.398 mW at 100 MHz for a 256x32 and for a 256x256.

The figures below come from the two sign-off runs of ``make
power-shift-signoff`` on the final databases of Release 1.0 (chain-12 and
top-20, runs/release-1.0.rst). They equal the figures that the same runs
gave on chain-11 and top-19. They rest on the kit's typical-only SRAM views, so they are
estimates. The top's internal, switching and leakage power leave out the
partitions, which count only in its macro power.

.. list-table::
   :header-rows: 1

   * - figure, scan shift at 100 MHz, typical corner
     - partition ``csm_chain``
     - top ``csm_top``
   * - ``power_mw``
     - 7.152
     - 35.921
   * - internal, switching, leakage (mW)
     - 4.340, 1.686, 1.127
     - 3.895, 2.849, 0.569
   * - clock, sequential, combinational (mW)
     - 0.490, 1.115, 2.363
     - 0.987, 1.293, 3.440
   * - macro (mW)
     - 3.186, eight SRAMs
     - 30.201, four partitions at 7.152 and four SRAMs
   * - ``workload_ns``, second and third loads
     - 16,340
     - 16,900
   * - static drop on VDD
     - 0.041% (0.289 mV), limit 0.5%
     - 0.205% (1.44 mV at ``u_chain2``), limit 1.8%
   * - static drop on VSS
     - 0.039% (0.270 mV)
     - 0.232% (1.63 mV at ``u_chain3``)

The partition's first load alone gives 8.143 mW, with the same drop, whose
worst point on each rail is a leaf buffer of the SRAMs' clock. The last
sign-off of signoff/csm_chain.toml and signoff/csm_top.toml on the release
databases gave 52.5 mW and 0.454% for the partition and 249.4 mW and 1.70%
for the top at the functional workload, so shift at 100 MHz draws about a
seventh of that.

Some things are left out. The partition's run holds its functional inputs
low, as its STIL does, but in the top those pins are driven from top flops
that shift, so the partition logic behind them toggles more in place than
in the figure added for each copy. The activity comes from a run without
cell delays, so glitches are not counted. The top's first load has not
been run, since its configuration states the partition's figure of the
second and third loads.

``make power-shift`` takes a flat figure with OpenSTA instead, from a
replay of the STIL's chain test on both levels' final netlists and SPEF.
It has not been run on the release databases.

Memory BIST
-----------

One sequencer in each partition (``csm_chain_mbist``) and one in
``csm_mbist_ctrl`` for the four profile SRAMs run March C- on all 36 SRAMs
at once, one operation a cycle, with solid words of all zeros and all
ones as the only data backgrounds.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations
     - cycles at 256 words
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

That is 10 operations on each of 256 words, 2,560 cycles or 2.33 us at
909 ps. A partition compares each read word in the cycle after the SRAM
edge, straight from the collar's read data, and sets the SRAM's fail bit
on any difference. The top compares each 256-bit word in 16 groups of 16
bits, registered, and ORs the groups into its fail bits a cycle later. The
controller is busy for 2,567 to 2,568 core cycles (2.33 us) in the three
RTL runs of ``make measure-bist-rtl`` without traffic (two-lane RTL with the release's BIST STIL), from the cycle that takes the request to ``done``: the
March, a drain that finds the block idle, the start pulse, and the flush
and finish of the sequencers.

The fail map holds one bit for each SRAM. The STIL's header lists the same
order with each macro's instance name.

.. list-table::
   :header-rows: 1

   * - fail map bit
     - SRAM
   * - ``8p + k``, p 0 to 3, k 0 to 7
     - ``u_chain<p>/g_sram[k].u_sram/u_macro``, bank ``k`` of the
       partition (0 to 3 set A, 4 to 7 set B), 256x32
   * - ``32 + k``, k 0 to 3
     - ``u_profile/g_sram[k].u_sram/u_macro``, profile SRAM ``k``, 256x256

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that
captures 0001. ``trst_n`` or Test-Logic-Reset selects IDCODE and clears the
start level. TDI enters at the top bit of the selected register, bit 0
leaves ``tap_tdo`` first, and ``tap_tdo`` changes on the falling edge of
``tck``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - captured
     - updated
   * - 0001
     - ``IDCODE``
     - 32 bits
     - 0x1c5a0001
     -
   * - 0100
     - ``MBIST_CTRL``
     - 1 bit
     - the start level
     - bit 0 becomes the start level
   * - 0101
     - ``MBIST_STATUS``
     - 39 bits
     - [0] busy, [1] done, [2] not_run, [38:3] fail map
     -
   * - every other code
     - ``BYPASS``
     - 1 bit
     - 0
     -

The status bits reach ``tck`` through two-flop synchronizers, and the
fail map is captured as zeros until ``done`` has crossed, since it holds
still from then on. The start level goes to the core as the request of a
four-phase handshake. The core acts on a rising request only after it has
seen the request low since its own reset, and a request that is already
high when the core leaves reset is acknowledged at once with ``not_run``.
To run the BIST again the level must be written to 0 and then to 1.

The STIL's pattern ``mbist`` gives the sequence, 368 TCK cycles of 20 ns
in all. As in shift, TMS and TDI change at 0 ns and ``tap_tdo`` is strobed
at 10 ns, before ``tck`` rises at 12.5 ns, which keeps both within the
TAP's 8 ns budgets. ``tck`` falls at 19.5 ns. That leaves the one path from
a rising to a falling edge, from the shift registers into the ``tap_tdo``
flop, 7 ns where the bist constraints give it 10 ns. ``clk`` (909 ps) and ``hclk`` (2.5 ns) run on their own throughout,
asynchronous to ``tck``. STIL has no way to give such clocks beside the
vectors, so the file names them in its header, one line each, and the
replay below reads them from there.

.. list-table::
   :header-rows: 1

   * - step
     - TCK cycles
     - TAP
   * - reset
     - 17
     - all three resets low, TMS high
   * - release
     - 9
     - resets high, Test-Logic-Reset, then Run-Test/Idle
   * - IDCODE
     - 37
     - DR scan of 32 bits, expecting 0x1c5a0001
   * - start
     - 10 and 6
     - IR scan of 0100, DR scan of 1 (captures 0)
   * - read while busy
     - 10 and 44
     - IR scan of 0101, DR scan of 39 bits expecting busy 1, done 0,
       not_run 0 and an empty fail map
   * - wait
     - 175
     - Run-Test/Idle, so that the next capture comes at least twice the
       March's 2,560 cycles after the start
   * - read-back
     - 44
     - DR scan of 39 bits expecting busy 0, done 1, not_run 0 and an empty
       fail map
   * - rest
     - 10 and 6
     - IR scan of 0100, DR scan of 0 (captures 1), so the handshake rests
       at zero

A tester that would rather poll can repeat the 39-bit DR scan of
``MBIST_STATUS`` from Run-Test/Idle until ``done`` reads 1. A fail shows
as a 1 in bits 3 to 38, bit ``3 + i`` for fail map bit ``i``.

BIST and the rest of the block
------------------------------

.. list-table::
   :header-rows: 1

   * - while BIST runs
     - behaviour
   * - traffic
     - At the request every enabled input finishes the newest estimate
       that an enabled chain has started and then closes (``fe<c>_ready``
       low). An enabled input that has not started it closes once no
       chain has an estimate in hand and the engine is idle. The
       March starts once no chain has an estimate in hand and the profile
       engine is idle. Afterwards the profile valid bits are cleared and
       the inputs open again.
   * - ``rst_n``
     - The core and partitions return to idle and the run stops with
       neither ``done`` nor a fail map. A start level still high when the
       core leaves reset is answered with ``not_run``.
   * - ``trst_n``
     - Clears the TAP and its start level only. The run goes on, and the
       handshake returns to rest once it acknowledges.
   * - ``hresetn``
     - Returns the configuration registers to their defaults as a
       numbered change. It does not touch the run.
   * - configuration
     - AHB accesses go on. A configuration write becomes a pending
       numbered change and applies from the first estimate after the run.
       ``CORE_STATUS`` shows BIST busy in bit 5 and closed inputs in bit 6.

No reset of one domain alone starts a run.

How the files were checked
--------------------------

The project's scan and BIST simulations replay the hand-off files on the
final netlists, so what was simulated is what is handed over.
``scripts/test_description/stil_replay.py`` reads the STIL (the subset
that the generators write, failing on anything else), checks the chain
description against its ScanStructures cell by cell, and writes timed
events for ``sim/scan/stil_replay_tb.sv``, which drives every port of the
level as the vectors say, compares the outputs at the strobes, and after
every load checks the value held by each scan flop and lockup of the
description.

For Release 1.0 the scan and BIST replays ran in ``make measure``
(build/measure), part of the run of record, on the final netlists of
chain-12 and top-20 with the hand-off files in build/handoff/test. ``make
measure-bist-rtl`` and ``make test-selftest`` were run after it in the same
checkout, on the same hand-off files.

.. list-table::
   :header-rows: 1

   * - target
     - what it replays
     - result at two lanes
   * - ``make measure-scan``
     - the chain test of each level's STIL on that level's final netlist
       (the top with the four partition netlists)
     - PASS: partition 6 of 6 chains, 14,700 cell checks; top 30 of 30
       chains, 75,963 cell checks; no wrong compare at ``scan_out``
   * - ``make measure-bist``
     - the BIST STIL on the final netlists, from three random power-up
       states
     - PASS from all three
   * - ``make measure-bist-rtl``
     - the same vectors on the RTL, counting the core cycles of the run
     - PASS from three random starts, 2,567 to 2,568 cycles busy
   * - ``make test-selftest``
     - a two-chain case (tests/cases/test_description) that must pass,
       then each generator and the replay on a bad input: a chain through
       a gate, a chain description with a wrong length or with two cells
       swapped, a top without a TAP, every partition SRAM stuck, one
       partition SRAM and one profile SRAM stuck (each must show at its own
       fail map bit and nowhere else), and a BIST that reports done at once
     - PASS

Some things are not checked. No ATPG pattern uses the capture
procedures, which only the random patterns of the capture simulation
below have run. The clock and edge
columns of the chain descriptions are traced from the databases but not
simulated, since the replay checks the value of each cell and not the
edge it took it on. The partition's BIST pins are described only through
the top's TAP, since the test group reaches a partition only through the
top.

Capture simulation
------------------

``make measure-capture`` runs the capture procedures of each level's STIL
on the level's final netlist, as a tester would, and compares every scan
cell with the RTL. Each pattern is a ``load_unload`` with seeded random
data on every chain, the procedure ``capture_<clock>`` with random values
on the primary inputs, and the unload in the next ``load_unload``. There
are four patterns for each capture clock (``CAPTURE_PATTERNS``, seed
``CAPTURE_SEED``), so the partition gets four on ``clk`` and the top four
each on ``clk``, ``hclk`` and ``tck``. The last pattern of each clock holds
every reset port low and the others hold them high, so the synchronous
resets are captured as well. The procedure pulses its clock twice, launch
and capture, at its capture period (909 ps for ``clk``) and holds the
other clocks low.

The expected values come from the RTL. Yosys elaborates it as for ``make
measure-reset``, but flattened, so that every register has one name.
Synthesis names a flop after one of the nets on its output, so
scripts/test_description/capture_patterns.py takes the netlist name of
each cell in the chain description to that net bit of the elaborated
design, and from there to the register that drives it. A cell that reaches
no register fails the run. tb/capture_rtl_tb.sv sets every such register
to the value that the load leaves in its cell, applies the same inputs and
the same two pulses, and reads every register back. The flop that the top
puts behind each partition chain (``scan_out_flop_<n>``) has no register.
It is expected to take at the capture edge what the last flop of the
partition chain drove after the launch edge, through the chain-end
lockup.

Synthesis may also encode a state machine again, one-hot, and name each
flop after the state register with the bit of the new code, so that the
flops no longer hold the RTL's register bit for bit. The elaboration
therefore also takes a copy of the design through synthesis's steps up to
Yosys's ``fsm`` pass and writes the encoding that the pass chooses
(``rtl_state_encoding.txt``). Where the netlist holds a state register in
the bits of that encoding, each pattern loads its flops with the code of
a state drawn at random and sets the RTL register to that state. Each
flop is then compared with its bit in the code of the state that the RTL
reaches (``capture_cells_encoded``). A register whose netlist flops run
past its width without such an encoding fails the run.

Random bits in these flops would mostly not be a code of the machine, and
the RTL cannot follow such a state. Left unknown, the RTL register takes
the default branch of every case statement on it, so at the launch edge
``u_mbist_ctrl.run_state`` goes to IDLE and ``u_tap`` keeps
``instruction`` and ``instruction_shift`` as loaded. The RTL then gives 0
or 1 for cells that the netlist, in several states at once, takes
otherwise.

The RTL runs four-state in Icarus, one run for each pattern, so every
register that no chain loads starts unknown. Synthesis leaves some RTL
flops out of the netlist: the SRAM models' read registers, flops with a
constant input, flops with the same inputs as another, and flops that
drive nothing. A flop with a constant input is set to that constant. A
flop that Yosys's own synthesis of the elaborated RTL, with the keep
attributes removed, finds equivalent to exactly one chain flop is set to
that flop's value. Where it finds several, the register stays unknown,
because synthesis may have kept any one of them
(``u_extend.g_two.select_dc_second`` in the partition is one of
``pair_real[1]``, ``pair_imaginary[1]`` and
``u_fft.g_two.access_token[17]``). A cell whose RTL value is unknown after
the capture is not compared. It is written as X in the STIL, counted in
``capture_cells_unknown`` and listed by name in the log, and never
counted as a match. In test mode every SRAM collar returns the bypass
word, so the unknown read registers of the SRAM models reach no cell.
With those registers set to 0 instead, the partition's RTL responses
come out the same. The RTL bits that stay unknown are listed in
``rtl_unknown.txt`` in the level's folder under build/measure/capture.

The script writes the patterns into a copy of the hand-off STIL, with the
RTL's values as the expected unload and as the outputs that ``measurePO``
strobes, the scan outputs excepted, since the RTL has no chains.
stil_replay.py turns that file into events, and tb/capture_replay_tb.sv
replays them on the netlist in Verilator from two random power-up states
(``CAPTURE_SEEDS``). It checks every cell after each load, as the shift
replay does, compares every strobe, and writes out every cell after each
capture. The script compares those cells with the RTL's. A different cell,
a wrong strobe or a wrong load fails the run, and every different cell is
named with its chain, position and register.

The capture procedures of the hand-off STIL first assigned no output in
their first two vectors, so in those vectors each scan output kept the
expected value of the last shift, although the chain had moved on by then.
Replayed as written, the two-chain case below failed there in all eight of
its patterns (18 wrong strobes in sim/scan/stil_replay_tb.sv). Each capture
procedure now masks ``_po`` in its first vector, up to ``measurePO``
(scan_stil.py), and the capture patterns call the procedures as written,
with which the case passes.

``make capture-selftest``, which ``make measure-selftest`` runs, takes
the same steps on the two-chain case of tests/cases/test_description with
an RTL of its own (tests/cases/capture/scan_case.sv). It must pass with
the chain description traced from the case, and it must fail with
tests/cases/capture/moved_chains.txt, in which ``h3`` is listed second in
chain 1 instead of last. It also takes them on
tests/cases/capture/state_case.v, one chain through a three-state machine
encoded one-hot in the order of Yosys's ``fsm`` pass, with its RTL
tests/cases/capture/state_case.sv. That case must pass, and it must fail
with tests/cases/capture/state_swapped.v, in which ``RUN`` and ``STOP``
are held in each other's flop, and with an empty encoding file.

The figures below come from ``make measure-capture-chain`` on the final
netlist of chain-13 (its ECO variant), the rebuild with spare cells, and
from the same steps of ``make measure-capture-top`` on top-21. The chain
descriptions and STIL were written by the commands of ``make
test-descriptions``. Each netlist run gives the same figures.

.. list-table::
   :header-rows: 1

   * - level
     - patterns
     - cell captures compared in each run
     - unknown in the RTL, not compared
     - different
     - strobes, wrong
   * - partition ``csm_chain``, chain-13
     - 4 on ``clk``
     - 19,289 of 19,576
     - 287 (155 cells)
     - 0
     - 21,771, 0
   * - top ``csm_top``, top-21 after global placement
     - 4 each on ``clk``, ``hclk`` and ``tck``
     - 301,491 of 303,540
     - 1,797, and 252 of state machines encoded again
     - 66 in ``u_tap`` and ``u_mbist_ctrl``, open
     - 305,668, 282

The top ran on its database after global placement with the chains
stitched, since its final netlist was not built yet, and its result is
open. Its 66 different captures in each run all lie in ``u_tap``
(``instruction``, ``instruction_shift``, in the ``tck`` patterns) and
``u_mbist_ctrl`` (``g_sram[k].select``, ``profile_bist_addr``,
``flush_count``, ``profile_bist_ce``, ``profile_bist_we``, in two ``clk``
patterns), whose next state depends on ``u_tap.tap_state`` and
``u_mbist_ctrl.run_state``. Synthesis encoded both one-hot, and that run
loaded their flops with random bits and left the RTL registers unknown, as
described above. The 282 wrong strobes count these cells and
the tail flops of the ``hclk`` and ``tck`` patterns, which the STIL of
that run still expected to capture, where another clock's capture leaves
them as loaded (the cell compare above has the correction).

On top-22's final netlist the same check still found 28 different
captures in each run, in the same cells. With the state encoding loaded
(the steps of ``make measure-capture-top`` run one by one on copies of
top-22's netlists and hand-off files, not through make), the same patterns, the 21 state flops excepted, compare 302,858 cell
captures in each run, 252 of them of the two state machines, with none
different, 658 unknown in the RTL (1,206 before) and no wrong strobe.
Each of the 28 captures that differed now agrees with a known RTL value.

``make measure-capture-top`` on top-23's final netlist, through make: 12
patterns, 302,866 cell captures compared in each of two netlist runs, 252
of them of the two state machines, none different, 650 unknown in the
RTL, no wrong strobe. On top-24's: 303,324 cell captures in each run,
252 of the state machines, none different, 864 unknown in the RTL, no
wrong strobe. On top-25's, the run of record: 303,683 cell captures in
each run, 252 of the state machines, none different, 1,045 unknown in
the RTL, no wrong strobe.

In the partition 4,894 scan flops map to RTL register bits, and no state
machine is encoded again. Of the RTL flop bits outside the chains, 67
are set to a constant and 129 to an equivalent chain flop, and 443 stay
unknown: the 256 read registers of the SRAM models, 138 bits that drive
nothing in the flat RTL, and 49 others. The unknown captures come from
those 49, mostly through the RTL's arithmetic, where a single unknown operand bit makes
the whole sum unknown. The low 8 bits of ``u_window.weight_partial`` are
gone from the netlist, since they cannot reach bit 15 of the weighted
tap, but in the RTL they leave all 32 bits of ``u_window.window_data``
unknown in every pattern. ``u_extend.g_two.select_dc_second`` is one of
three equivalent chain flops, so the DC sums of ``u_extend`` stay unknown
in the one pattern that enables them. No cell of the partition differs
from the RTL.

Rondavel-CSM specification
==========================

Rondavel-CSM smooths the LTF channel estimates of a 4x4 Wi-Fi 7 access-point
receiver. Each of four identical partitions (``csm_chain``) serves one receive
chain. It takes a 1,024-tone estimate, fills the guard and DC tones by linear
extrapolation, transforms it to the delay domain, sends the tap powers of a
256-tap candidate window to the top, picks a tap window from the combined
power-delay profile, applies per-tap Wiener weights and transforms back. The
top (``csm_top``) combines the four chains' tap powers into per-stream
profiles kept in four 256x256 SRAMs, merges the four output streams for the
MIMO detector and holds the AHB-Lite registers, the TAP and the memory BIST
controller. The block is built in ASAP7 and closes at 1.1 GHz (909 ps) at SS,
0.63 V, 100 C with 5% OCV.

Ports and registers are given in the Rondavel-CSM interface document, and
the floorplan, clock and power plans with their derived sizes in the
Rondavel-CSM floorplan document.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - units
   * - partition
     - ``csm_chain`` (``u_chain0`` to ``u_chain3``)
     - ``csm_ingest``, ``csm_extend``, ``csm_agu``, ``csm_bank_xbar``,
       ``csm_fft``, ``csm_noise``, ``csm_window``, ``csm_exchange``,
       ``csm_egress``, ``csm_chain_ctrl``, ``csm_chain_mbist``, eight
       ``csm_sram_256x32``
   * - top
     - ``csm_top``
     - ``csm_ingress``, ``csm_profile`` (four ``csm_sram_256x256``),
       ``csm_merge``, ``csm_ahb``, ``csm_cdc``, ``csm_tap``,
       ``csm_mbist_ctrl``, ``csm_reset``

SRAMs, clock gates, synchronizers and lockup latches are used only through
the wrappers ``csm_sram_256x32``, ``csm_sram_256x256``, ``csm_clock_gate``
(ICG cell), ``csm_sync`` (two flops) and ``csm_lockup`` (DLL latch cell).
Sizes and codes are in the package ``csm_pkg``.

``LANES`` is the number of samples that the partition's datapath moves per
cycle, 4 or 2. At four lanes one radix-4 butterfly, four samples, is read
and written per cycle, and at two lanes a butterfly takes two cycles (see
Datapath at two lanes). Two lanes is the width built, because its cell
count comes nearest the planned size (see Size). ``LANES`` takes the value
of the define ``CSM_LANES``, 2 when it is not defined, and either width
builds from the same files. The flow passes another width from the make
variable of the same name (``make chain-synth CSM_LANES=4``), and the
simulators take ``+define+CSM_LANES=4`` or ``-DCSM_LANES=4``. Elaborating
``csm_chain`` with any other value stops with an error. The top has no
width of its own.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - func, capture, bist
     - shift
   * - ``clk``
     - partitions, datapath, profile engine, merge, BIST
     - 909 ps
     - 10 ns
   * - ``hclk``
     - AHB-Lite slave and configuration registers
     - 2.5 ns
     - 10 ns
   * - ``tck``
     - TAP
     - 20 ns
     - 10 ns

The three clocks are asynchronous in func, capture and bist. In shift they
come from one tester clock and are timed together. Each domain has an
active-low reset (``rst_n``, ``hresetn``, ``trst_n``), asserted
asynchronously and released through a ``csm_sync`` in its domain. Each
flop has a synchronous reset or none, since no ASAP7 scan flop has an
asynchronous one. With ``test_mode`` high each synchronizer is bypassed and
the port drives the reset directly. The partitions take ``rst_n`` from the
last stage of a three-stage reset pipeline in ``csm_reset``, and so do the
top's input ports.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - func
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - scan shift through all chains at 100 MHz
   * - capture
     - 1
     - 0
     - launch-on-capture at 1.1 GHz, SRAMs bypassed
   * - bist
     - 0
     - 0
     - March C- at 1.1 GHz through the SRAM collars

``test_mode`` and ``scan_en`` are dedicated ports, so scanning the TAP
cannot change the mode. ``test_mode`` holds only the SRAM collars in bypass,
the reset synchronizers in bypass and the SRAM chip enables low. Every other
control, the BIST controllers, the sequencers, the TAP and the AHB registers
included, stays live and scanned in test mode.

No clock gate has an enable that depends on a top input port in the same
cycle. A gate sits at the head of its clock branch, about 300 ps before the
registers whose clock arrival the port budgets count from, and an enable
from a port cannot meet the gating check there. The input skid buffers
therefore open their data registers whenever a beat could arrive, and a
register that loads when none does keeps its valid flag low.

Number formats
--------------

A sample is complex, 16-bit two's complement I and Q, packed as one 32-bit
word with I in bits 31 to 16 and Q in bits 15 to 0. ``sat16`` clamps to
-32,768 and 32,767 and ``usat16`` to 0 and 65,535. ``>>`` on a signed value
is an arithmetic shift (floor). All rounding is by adding half an LSB before
the shift.

Tone plan
---------

The estimate holds FFT bins 0 to 1,023 of the 80 MHz segment, bin ``k``
being tone ``k`` for ``k`` below 512 and tone ``k - 1024`` above. Tones -500
to -3 and 3 to 500 carry data. The rest are nulls that ``csm_extend``
replaces on the first IFFT read, from edge tones that ``csm_ingest``
captures as the estimate streams in (bins 3, 4, 499, 500, 524, 525, 1020 and
1021). Each value is computed per component in at least 22 bits and then
saturated with ``sat16``.

.. list-table::
   :header-rows: 1

   * - bins
     - tones
     - value, with ``d`` the distance
   * - 501 to 511
     - +501 to +511
     - ``H[500] + d*(H[500] - H[499])``, ``d = k - 500``
   * - 512 to 523
     - -512 to -501
     - ``H[524] + d*(H[524] - H[525])``, ``d = 524 - k``
   * - 1, 2
     - +1, +2
     - ``H[3] + d*(H[3] - H[4])``, ``d = 3 - k``
   * - 1022, 1023
     - -2, -1
     - ``H[1021] + d*(H[1021] - H[1020])``, ``d = k - 1021``
   * - 0
     - DC
     - ``(P + M) >> 1``, with ``P = H[3] + 3*(H[3] - H[4])`` and
       ``M = H[1021] + 3*(H[1021] - H[1020])`` unsaturated

Transforms
----------

Both transforms are 1,024-point radix-4 decimation in frequency, five
stages, on element indices. Stage ``s`` (0 to 4) has groups of
``L = 4^(5-s)`` elements and a stride of ``m = L/4``. Butterfly ``b`` (0 to
255) of stage ``s`` has ``j = b mod m``, ``g = b div m`` and operands
``e_q = g*L + j + q*m`` for ``q`` = 0 to 3. It computes

::

   t0 = x0 + x2        t1 = x0 - x2        t2 = x1 + x3        t3 = x1 - x3
   y0 = t0 + t2        y2 = t0 - t2
   IFFT: y1 = t1 + j*t3    y3 = t1 - j*t3
   FFT:  y1 = t1 - j*t3    y3 = t1 + j*t3

then scales, ``y = sat16((y + 2) >> 2)`` in every IFFT stage and
``y = sat16(y)`` in every FFT stage, and multiplies output ``q`` by the
twiddle ``W(j*q*4^s)``:

::

   zr = sat16((yr*wr - yi*wi + 8192) >> 14)
   zi = sat16((yr*wi + yi*wr + 8192) >> 14)

``W(n)`` has ``wr = floor(16384*cos(2*pi*n/1024) + 0.5)`` and ``wi``
the same of ``+sin`` for the IFFT and ``-sin`` for the FFT. In the last
stage every twiddle is ``W(0) = 16384``, which returns ``y`` unchanged.
The IFFT therefore computes the true inverse transform (scaled by 1/1,024)
and the FFT the unscaled forward transform, so the round trip has unit
gain.

After five stages element slot ``e`` holds output ``digitrev(e)``, where
``digitrev`` reverses the five base-4 digits.

Storage
-------

A partition has two sets of four banks, set A (banks 0 to 3) and set B
(banks 4 to 7), each bank a 256x32 SRAM. A vector position ``p`` lives in
bank ``(sum of the base-4 digits of p) mod 4`` of a set, at address
``p >> 2``. The four operands of any butterfly, and any four consecutive
positions ``4a`` to ``4a+3``, fall in four different banks.

The IFFT works on positions equal to element slots, so the estimate is
stored in natural order and the taps come out digit-reversed: tap ``n``
lies at position ``digitrev(n)``. The FFT works on position
``digitrev(e)`` for element ``e``, so it reads the taps where the IFFT left
them and writes tone ``k`` at position ``k``. Every pass reads one set and
writes the other at the same bank and address, since the SRAMs are single
port. The ten passes of an estimate start and end in the same set, its
parity set ``P``, which alternates from one estimate to the next, so that
the output of one estimate (from ``P``) overlaps the ingest of the next
(into the other set).

Datapath at two lanes
---------------------

At two lanes a butterfly takes two cycles. Its operands are read in pairs,
operands 0 and 1 in the first cycle and 2 and 3 in the second, and its
outputs are written in the same pairs, so a pass of 256 butterflies takes
512 cycles. Butterfly ``b`` of a pass is issued in cycles ``2b`` and
``2b + 1`` of that pass. Because the four operands of every butterfly lie
in four different banks, each cycle reads two banks of one set and writes
two banks of the other.

The pairing follows from the extension. Butterfly ``b`` of the first
inverse stage reads bins ``b``, ``256 + b``, ``512 + b`` and ``768 + b``.
Operand 0 is a null for ``b`` up to 2, operand 1 for ``b`` from 245,
operand 2 for ``b`` up to 11 and operand 3 for ``b`` from 254. With the
pairs (0, 1) and (2, 3) no cycle carries two nulls, so one extension unit
serves both cycles. Any other pairing needs two extended values in one
cycle. With (0, 2) and (1, 3), for example, butterfly 1 needs bins 1 and
513 together, and butterfly 255 bins 511 and 1023.

The units change as follows. Everything else, the divider, the noise sum,
the controller's pass order and the exchange's commands, is the same at
both widths.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - unit
     - four lanes
     - two lanes
   * - ``csm_agu``, ``csm_bank_xbar``
     - four addresses a request, four banks of one set
     - the two addresses of the request's pair, two banks of one set
   * - ``csm_extend``
     - unit A for operands 0 and 1, unit B for 2 and 3, and one DC token
       before the first stage forms P on A and M on B
     - one unit, selecting one of the four edge pairs, and two DC tokens
       before the first stage form P, then M, and the DC value
   * - ``csm_fft`` operands
     - four words a cycle from the read register
     - the first pair is held for one cycle, and the butterfly adders take
       it with the second pair from the read register
   * - ``csm_fft`` multipliers
     - three complex multipliers, one for each of outputs 1 to 3
     - two, A and B, over two cycles: A takes output 1 in the first
       multiplier cycle and output 3 in the second, B takes output 2 in
       the first
   * - ``csm_fft`` writes
     - outputs 0 to 3 in one cycle
     - outputs 0 (no twiddle) and 1 (from A) in the first write cycle,
       then 2 (from B, held one cycle) and 3 (from A)
   * - ``csm_ingest``
     - one beat a cycle, written as four words
     - one beat every two cycles, written as bins ``4n`` and ``4n + 1``,
       then ``4n + 2`` and ``4n + 3`` (``in_ready`` is low in the cycle
       after each beat)
   * - ``csm_egress``
     - four tones a read, two reads an output beat
     - two tones a read, four reads an output beat
   * - ``csm_window``
     - scans four taps a cycle, one weight a cycle
     - scans two taps a cycle, one weight every two cycles
   * - ``csm_exchange``
     - an ACCUMULATE beat loaded by two reads of four banks
     - an ACCUMULATE beat loaded by four reads of two banks

One butterfly moves through the pipeline as follows, in cycles after the
issue of its first read. At two lanes the register of the butterfly
outputs ``y`` loads only for a whole butterfly and holds for both
multiplier cycles. The twiddles of outputs 1 and 3 come from one table in
consecutive cycles, that of output 2 from a second table, and the third
table of four lanes is not built.

.. list-table::
   :header-rows: 1

   * - step
     - four lanes
     - two lanes
   * - read request (``csm_bank_xbar`` input)
     - 0
     - 0 and 1
   * - read register and extended tones
     - 3
     - 3 and 4
   * - operands at the butterfly adders
     - 3
     - 4, the first pair from its hold register, which loads at 3 after
       the operand selection (extended tone or read word)
   * - ``t`` registered
     - 4
     - 5
   * - ``y`` registered
     - 5
     - 6, held for 7
   * - twiddles registered
     - 5
     - 6 (outputs 1 and 2), 7 (output 3)
   * - partial products registered
     - 6
     - 7 and 8
   * - product sums registered
     - 7
     - 8 and 9
   * - rounded outputs, write request
     - 8
     - 9 and 10
   * - SRAM write edge
     - end of 9
     - end of 10 and 11

**Power pass.** Group ``g`` of the candidate taps is read as butterfly
``g - 16`` of a last forward stage, at two lanes in its two halves. The
taps pass the adders, and A squares taps 1 and 0 in the first multiplier
cycle and taps 3 and 2 in the second. Each result word holds two powers,
the even tap in its low half, and goes in its write cycle to bank
``2*g[0] + h`` (``h`` the write cycle, 0 or 1) at address
``{g[5:2], g[1]}`` of set ``P``. This is the layout that four lanes write
in one cycle, so the exchange reads the same words at both widths. The
pass takes 128 cycles at two lanes and 64 at four.

**Noise taps.** Every twiddle of the last inverse stage is ``W(0)``. At
four lanes the multiplier of output 3 squares the butterfly's noise tap
(output 1 or 2) and output 3 bypasses it. At two lanes B is free in the
second multiplier cycle and squares the noise tap there, and output 3
goes through A.

**Banks.** Every single-port bank sees at most one access a cycle at
either width, because the read and the write of one cycle are never in
the same set and the words of one request are in different banks of its
set:

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - writes
   * - ingest, beside the previous estimate's output
     - ``P`` of the previous estimate (egress)
     - the other set (ingest)
   * - IFFT pass ``s``
     - ``P`` for even ``s``, the other set for odd ``s``
     - the set not read
   * - power pass
     - the other set
     - ``P``
   * - exchange (ACCUMULATE loads)
     - ``P``
     - none
   * - FFT pass ``s``
     - the other set for even ``s``, ``P`` for odd ``s``
     - the set not read
   * - output
     - ``P``
     - the other set (next ingest)
   * - BIST
     - all eight SRAMs, one March operation a cycle each, through the
       collars
     - (same access)

Passes are separated by a drain of the pipeline, so the reads of one pass
never meet the writes of the one before. The butterfly pipeline, the
exchange's loads and the output share the read port by schedule, as do
the pipeline and the ingest on the write port. While BIST runs, the
partition is idle (see Memory BIST) and the collars take the sequencer's
inputs. An assertion in ``csm_bank_xbar`` checks, at either width, that no
bank is requested by the read and the write of one cycle and that no
functional chip enable is raised while the BIST multiplexers select the
sequencer.

Noise floor and tap powers
--------------------------

The power of a tap is ``p(h) = usat16((hr*hr + hi*hi) >> 2)``, with the sum
formed in 32 unsigned bits. A tap above about 512 in magnitude saturates,
which is harmless because such a tap is far above any floor and gets a
weight close to 1. On the write side of the last IFFT stage ``csm_noise``
sums the powers of taps 384 to 639, which lie furthest from the channel in
the cyclic delay domain.
Exactly one output of each last-stage butterfly is such a tap. The chain's
own floor is ``N_own = usat16(sum >> 8)``.

The candidate window is taps ``n = (t - 64) mod 1024`` for ``t`` = 0 to 255,
64 taps of pre-cursor and 192 after the main path. ``csm_exchange`` sends
their powers to the top in 16 ACCUMULATE beats, beat ``k`` holding taps
``t = 16k`` to ``16k + 15``, tap ``16k + i`` in bits ``16i + 15`` to
``16i``, and ``N_own`` with every beat.

Profile exchange
----------------

The top keeps 64 profiles, one for each tag, of 256 taps of 16 bits. Word
``k`` of profile ``tag`` lives in profile SRAM ``k mod 4`` at address
``{tag, k >> 2}``. Each profile has a valid bit, cleared by reset and after
BIST.

**ACCUMULATE.** The engine waits until every participant of the estimate
(see below) has presented ACCUMULATE for the same estimate number and the
expected beat, then reads the word, adds and writes it back, and answers
every chain that took part. For each tap ``i`` and the chains ``c`` that
take part (a chain excluded for its tag at beat 0 adds neither its powers
nor its ``N_own``):

::

   mean  = usat16((sum over c of P_c[i]) >> 2)
   new   = valid ? old + ((mean - old) >> avg_shift) : mean
   floor = usat16((sum over c of N_own_c) >> 2)          on beat 0 only

``mean - old`` is a 17-bit signed difference. Shifting right by 2 whatever
the mask keeps taps and floor on one scale. ``floor`` is held in one
register until the next beat 0 and is returned with every answer. The valid
bit of the tag is set when beat 15 is written.

**READ.** A READ of ``(tag, beat)`` returns the stored word and the floor
register as they stand. It is answered to the chain that sent it alone, in
arrival order, round robin between chains. It needs no barrier, because a
chain reads a profile only after it has received all 16 ACCUMULATE answers
of that estimate, and no later ACCUMULATE of the same tag can be written
before that chain has joined it.

**Participants.** The participants of estimate ``e`` are the chains
enabled in the mask of ``e`` that have not been excluded from ``e``. A
command is answered alone as a READ of its own tag and beat, without
accumulating, when its chain is not in the mask of ``e``, is excluded from
``e``, or ``e`` is older than the estimate the engine is working on. An
ACCUMULATE of a newer estimate than the current one waits until the
current estimate has closed beat 15 or has no participant left. The
engine then opens the oldest newer estimate that a participant has begun,
and its exclusions start clear. A chain that a change has just enabled can
therefore arrive at its first estimate while the others finish the one
before, without taking over the barrier.

**Tags.** When beat 0 closes, the tag held by most of the present
participants becomes the tag of the estimate. In a tie the tag of the
lowest-numbered chain among the tied tags wins. A participant with another
tag is excluded from the estimate, sets its sticky tag-error bit and is
answered alone. Powers of different tags are never added.

**Timeout.** While a barrier has at least one participant present, a counter
runs in every cycle in which each missing participant has no estimate in
hand (its ``sts_busy`` is low). A chain that is computing or waiting for the
merge therefore does not stop the barrier, and a stalled detector delays the
result but does not change it. When the counter reaches the configured
timeout (1,024 cycles by default, and 0 disables it), the missing
participants are excluded from the estimate, each is counted in the timeout
counter, and the barrier closes with the chains present. A chain excluded
from an estimate is answered alone for the rest of that estimate. Whether
one late arrival affects that estimate only, or the chain's later ones
too, depends on how its next estimates are numbered (see Configuration).
A chain answered alone on the tag
that the others are accumulating at that moment may see a word from before
or after their write. The order is free, and such a chain's result for that
estimate is not defined beyond being one of the two.

**Latency.** Without contention the exchange takes 6 cycles from the
partition's ``xp`` register to its ``xc`` input register:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - partition register drives ``xp_*``
   * - 1
     - top input registers; the barrier closes
   * - 2
     - SRAM read edge; first level of the four-chain sum
   * - 3
     - read data registered after the bypass mux; sum complete
   * - 4
     - averaged word registered
   * - 5
     - SRAM write edge; the ``xc`` registers drive the spine
   * - 6
     - partition input register

Each chain has one command register with a registered ``xp_ready``, so a
chain can place a command every second cycle. The 6 cycles hold for a
command taken as soon as it is offered, and a second command from the same
chain right behind it sees 7. The partitions send at most one command every
two cycles.

**Partition side.** ``csm_exchange`` commits a command in cycle ``c``
and drives it on ``xp_*`` from ``c + 1``. A barrier's SRAM read is
prepared from the ``xp`` pins and a solo READ's from the command register,
a cycle later, so a READ answer takes 7 cycles from the ``xp`` register,
one more than the 6 of the table. It is written into the partition's
answer register at the end of cycle ``c + 7`` and seen from ``c + 8``. An
ACCUMULATE first loads its beat from set ``P``: two reads of four banks at
four lanes, driven from ``c + 6``, and four reads of two banks at two
lanes (address ``{beat, j[1]}``, banks ``2*j[0]`` and ``2*j[0] + 1`` for
read ``j``, holding taps ``4j`` to ``4j + 3`` of the beat), driven from
``c + 8``. Its answer comes 6 cycles later, so at least 4 cycles (four
lanes) or 6 cycles (two lanes) after a READ committed in the same cycle.
The next command commits in the cycle after ``xp_*`` is taken, so without
contention an ACCUMULATE beat goes every 7 cycles at four lanes and every
9 at two lanes, about 112 and 144 cycles for the 16 beats.

Answers go from the answer register into one buffer entry, from which the
window unit takes a group of ``LANES`` taps a cycle for an iteration, or a
tap for the weights (one each cycle at four lanes, one every second cycle
at two). A command commits while fewer than two answers are owed or held.
A third may commit in a cycle in which the entry is being taken and will
be empty within four cycles at four lanes (its last tap taken at ``c + 3``
at the latest) or within eight at two lanes (at ``c + 7``). The held
answer then moves into the entry at the latest at the end of that cycle.
At two lanes an iteration's entry lasts exactly 8 cycles, so a third
command may commit in any cycle in which such an entry is taken, and a
weights entry from its thirteenth tap on (taps at ``c``, ``c + 2``,
``c + 4`` and ``c + 6``). At four lanes the held answer has moved four
cycles before the third answer is written. At two lanes it moves at the
same edge, the end of ``c + 7``, so the rule holds only because a READ
answer takes 7 cycles and not a barrier's 6, a margin of one cycle. If
solo READs were prepared from the pins, the rule would have to come down
to seven cycles. The assertion ``answer_room`` in ``csm_exchange``
checks that no answer arrives while the answer register is full and
staying full.

The read-to-write distance is 3 cycles, below the 4 SRAMs of the
interleave, so one beat per cycle causes no bank conflict. A solo READ that
would meet a write on its SRAM, or that reads an address with a write in
flight, waits. An assertion in ``csm_profile`` holds every uncontended
barrier to 6 cycles, inside the architecture's 8.

Window and weights
------------------

Iteration 1 runs on the ACCUMULATE answers and iterations 2 and 3 on
profiles read again with READ, one per configured iteration (1 to 3). Each
takes the combined profile ``P[t]``, ``LANES`` taps a cycle (a profile beat
in 4 cycles at four lanes, in 8 at two), and the floor
``N_(i-1)``, with ``N_0`` the common floor of the answers:

::

   level  = (threshold * N_(i-1)) >> 4           threshold is unsigned Q4.4
   first  = smallest t with P[t] > level,  last = largest such t
   N_i    = usat16((sum of P[t] outside [first, last]
                    + (last - first + 1) * N_(i-1)) >> 8)

With no tap above the level the window is empty, every weight is 0,
``N_i = N_(i-1)``, and the window is reported as first 255 and last 0.
The last iteration fixes the window. With ``N = N_I`` the weight of tap
``t`` is

::

   q[t] = (first <= t <= last and P[t] > N) ? floor(((P[t] - N) << 15) / P[t]) : 0

a 15-bit fraction below 1, limited to 32,767 (a floor of 0 would
otherwise give exactly 1). The first forward pass reads the profile again
with READ, one tap for each butterfly, and visits its butterflies in the
order ``b = (c + 192) mod 256`` for slot ``c``, so that slot ``c`` holds
candidate tap ``t = c``: operand 3 for ``c`` below 64, operand 0
after. That operand becomes ``(h*q[t] + 16384) >> 15`` per component and
the other three become 0, which is the windowing. ``N_I`` goes out with
the estimate as its noise floor.

The weights are timed from the tap register of ``csm_window``, which takes
tap ``c`` in cycle ``w``. The divider gives ``q[c]`` in cycle ``w + 8`` at
both widths, and it must meet the tap's word in the weight operand
register, also in cycle ``w + 8``. The weighted tap enters the butterfly
adders at ``w + 10``, alone on its operand with the other three at 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - four lanes, slot ``c`` in one cycle
     - two lanes, slot ``c`` in two cycles
   * - ``w``
     - tap register
     - tap register
   * - ``w + 3``
     -
     - issue of the first read (operands 0 and 1)
   * - ``w + 4``
     - issue of the read
     - issue of the second read (operands 2 and 3)
   * - ``w + 6``
     -
     - read register: operand 0, the tap for ``c`` from 64
   * - ``w + 7``
     - read register: operand 0 or 3
     - read register: operand 3, the tap for ``c`` below 64
   * - ``w + 8``
     - weight operand register, ``q[c]``
     - weight operand register, ``q[c]``
   * - ``w + 10``
     - weighted tap at the adders
     - weighted tap at the adders

At two lanes the tap for ``c`` from 64 arrives in the first read cycle
and that for ``c`` below 64 in the second, so the delay from the read
register to the weight operand register differs by one cycle between
them. ``csm_window`` holds the first read cycle's operand 0 in a register
for one cycle and loads the weight operand register from that register
for ``c`` from 64, and straight from the read register's operand 3 for
``c`` below 64. The issue therefore follows the tap register by 3 cycles
at two lanes and by 4 at four lanes. The window takes a tap in every
second cycle at two lanes (one each cycle at four), so the butterflies of
the windowed pass follow one another without a gap once the READ answers
keep up.

Output
------

The FFT leaves tone ``k`` at position ``k`` of set ``P``. ``csm_egress``
reads ``LANES`` tones a cycle in natural order and sends 128 beats of eight
tones, ``det``/``out`` beat ``b`` holding tones ``8b`` to ``8b + 7``, tone
``8b + q`` in bits ``32q + 31`` to ``32q``. A partition therefore offers a
beat every two cycles at four lanes and every four at two lanes, and an
estimate leaves in 256 or 512 cycles. ``csm_merge`` sends whole estimates
one after another, round robin from the chain after the one it sent last,
with the chain number, tag and noise floor. It can move a beat every two
cycles, so the partition sets the pace.

Schedule
--------

The requirement is 4,400 cycles an estimate at four lanes, scaling with
the lanes, so 8,800 at two lanes. The table gives one estimate with all
four chains in step and three window iterations, in cycles, as the
partition unit test (tests/chain, first estimate, with ``+phases``)
measures the controller's steps at each width. The wait for the merge is
derived, and the workload run of the bench measures the total.

.. list-table::
   :header-rows: 1

   * - step
     - reads
     - writes
     - four lanes
     - two lanes
   * - ingest, beside the previous output
     - port
     - ``P``
     - 256
     - 512
   * - IFFT, the DC tokens, 5 passes and their drains
     - ``P``/other
     - other/``P``
     - 1,331
     - 2,617
   * - power pass and its drain
     - other
     - ``P``
     - 74
     - 139
   * - ACCUMULATE, three iterations, the windowed pass 1 and its drain
     - ``P``, top
     - top, ``P``
     - 601
     - 1,019
   * - FFT passes 2 to 5 and their drains
     - other/``P``
     - ``P``/other
     - 1,064
     - 2,092
   * - output, beside the next ingest
     - ``P``
     - port
     - 262
     - 517
   * - wait for the merge (last chain of a round)
     -
     -
     - 768
     - 1,536

A pass is 256 butterflies (512 cycles at two lanes) and a drain of 10
cycles (11 at two lanes, whose last write is one cycle later) until its
last write has reached the SRAMs, and the IFFT starts with one DC token at
four lanes and two at two lanes, 5 x 266 + 1 = 1,331 and 5 x 523 + 2 =
2,617 cycles. The windowed pass is paced by the weights, one tap a
butterfly, after 16 ACCUMULATE beats (7 and 9 cycles a beat) and the
iterations (16 READ beats each, 4 and 8 cycles a beat in the window's
scan). The ingest and the output overlap, because the controller arms the
input for the next estimate, into the other set, when the output of the
current one starts.

Without the merge's wait a chain spends 3,332 cycles on an estimate at
four lanes and 6,384 at two lanes, as in the unit test, which has no
merge. Because the merge sends whole estimates one after another, the
chain sent last in a round frees its output set three outputs after the
first, 768 cycles later at four lanes and 1,536 at two. That chain then
starts its next IFFT last and reaches the next barrier last, and the
barrier holds the other three to its pace. An estimate therefore takes
about 4,100 cycles at four lanes against 4,400, and about 7,920 at two
lanes against 8,800. The workload run of the bench measures 4,116 and
7,903 cycles (``estimate_cycles``: 7,903 in sign-off's bench at commit
5c8a0fc, 4,116 in a four-lane build of commit 119f72f, both with the wait
of a start from rest that Configuration describes).

The chains of a round reach the end of their passes one cycle apart, in
the order in which the engine answers their READs of the weights, round
robin from the chain after the one it answered alone last. The merge, when
idle, takes the first chain with a beat. Which chain is last in a round
therefore depends on the history of the engine. It is chain 3 after
reset, and it moves after any answer given alone (a tag error, an
exclusion, a masked chain or a READ that waits for a write).

**Start-up after a reset.** The partitions leave reset five ``clk`` edges
after ``rst_n`` rises at the top (the synchronizer's two and the reset
pipeline's three), the inputs open once the configuration is back
from ``hclk``, and the first estimate goes to set A. With every input at
full rate, a chain's first output beat leaves about 3,330 cycles (four
lanes) or 6,380 cycles (two lanes) after its first input beat, five
cycles more when that beat is taken at rest (see Configuration), and the
last chain of the round sends its last beat about 4,360 or 8,430 cycles
after that first input beat. The unit test measures 3,590 and 6,898
cycles to the last beat of a chain alone.

**Barrier timeout.** The timeout counts only cycles in which each missing
participant has no estimate in hand (see Profile exchange), and the waits
that the schedule makes are all spent busy. A chain in step reaches a
barrier up to 1,536 cycles (768 at four lanes) after the first, while it
computes its IFFT, and a chain waiting for the merge is busy too. The
default of 1,024 cycles is below the two-lane wait, and at two lanes it is
safe only because of that rule. What the counter does see is a front end
that starts an estimate late. A chain presents ACCUMULATE beat 0 about 3,290
cycles (1,670 at four lanes) after its first input beat, so a front end may
begin an estimate up to about 3,290 + 1,024 cycles after the others' first
beats without being timed out, and a silent chain costs every estimate 1,024
cycles. A chain that has been timed out holds the first beat of its next
estimate for up to 1,024 cycles, until the others start theirs (see
Configuration).

**Memory BIST drain.** A BIST request waits until every enabled chain has
sent the newest estimate started (see Memory BIST), and an estimate counts as
started when its partition takes its first beat (see Configuration). In
steady traffic a partition starts estimate ``N + 1`` when the output of ``N``
starts, and the last chain of the round does so three outputs after the
first. The longest drain is a request just after the first chain of a round
starts ``N + 1``. It covers all of ``N + 1`` and the round of outputs of
``N + 1``, about one estimate period and a round of outputs. That is 7,920 +
4 x 517, about 10,000 cycles at two lanes, and 4,100 + 4 x 262, about 5,150
at four lanes. The March then takes 2,560 cycles and the partitions'
sequencers finish 4 cycles later (2,564 from ``bist_start`` to done in the
unit test), about 12,600 cycles from the request to done at two lanes. The
bench's bist run, with the request at that start, measured 12,543 cycles
from the request to done at two lanes and 7,750 at four
(``bist_request_to_done``, the bench built with ``CSM_LANES`` 4).

Size
----

The requirements estimate about 26,000 cells a partition and 15,000 at the
top, with the lanes chosen after trial synthesis. Synthesis with the
project's flow settings (runs/chain-size.rst) counts 51,899 cells a
partition at two lanes and 65,526 at four, and the top of top-16 has
40,425, so the planned sizes are corrected to the counts: about 52,000
synthesized cells a partition at two lanes and about 40,000 at the top.
Placement adds scan, repair and the clock tree on top of them. Neither
figure is reached by cutting or padding function.

.. list-table::
   :header-rows: 1

   * - partition unit
     - cells, two lanes
     - cells, four lanes
   * - 16x8 partial-product multipliers (20 at two lanes, 28 at four)
     - 17,588
     - 24,540
   * - butterfly adders, twiddle tables and pipeline registers
     - 10,854
     - 13,692
   * - divider of the Wiener weights
     - 4,568
     - 4,379
   * - window, without its divider and multipliers
     - 3,411
     - 3,970
   * - exchange
     - 3,033
     - 2,992
   * - egress
     - 2,743
     - 3,603
   * - extension
     - 2,525
     - 3,861
   * - ingest
     - 2,128
     - 2,006
   * - bank crossbar and address generation
     - 2,121
     - 3,458
   * - SRAM collars, BIST, controller, noise sum
     - 2,928
     - 3,025
   * - partition
     - 51,899
     - 65,526

Two things set the size. On this kit every 16x8 partial product takes
about 880 small gates, since the full-adder cells that would halve it miss
the clock by about 180 ps at SS, so the multipliers alone are a third of a
partition. The divider, the window and the exchange do not scale with the
lanes, and they hold about 11,000 cells at either width.
At the top the profile engine takes 25,680 of the 40,425 cells, because it
adds, averages and stores 16 taps of four chains in every beat, a 256-bit
datapath that the exchange's 8-cycle latency does not let us narrow.

Configuration
-------------

Configuration lives in ``hclk`` and reaches the core as a numbered change.
``csm_cdc`` sends the whole set (mask, iterations, averaging shift,
threshold, timeout) by a four-phase handshake that rests at zero, after
every write to a configuration register, after a fabric reset, and when the
core asks for it after its own reset. ``csm_ingress`` counts estimates for
each chain. A chain starts an estimate when its partition accepts the
estimate's first beat (``in_valid`` and ``in_ready``), and the ingress lets
that beat into the register toward the partition only after the partition
has raised ``in_ready``, so the partition accepts it in the next cycle. The
ingress numbers the estimate as the beat enters that register and hands the
number and the configuration on the ``cfg_*`` pins, where the partition
shadows them.

The core side gives a change the number ``E``, the newest next number of
the chains enabled in the active or the new set (of all chains when
neither set enables one), so none of those chains has started ``E``. An
estimate numbered ``E`` or later uses the new set (a chain enabled in
neither set that had already started ``E`` keeps the old set for it), and
so does the engine for its barriers. A chain that the change enables keeps
its own next number if it reached that number by starting the estimate
before it: its front end is then in step, and its next estimate belongs
with the other chains' estimate of that number. A chain whose next number
stands from reset or from a renumbering, as after an idle spell out of the
mask, takes the newest next number of the chains enabled in the active set
if that is later than its own, so that it joins their next barrier. The new
set becomes the active one once every chain enabled in either set has a
next number of ``E`` or later, by starting the estimate before ``E`` or by
being renumbered. No chain is renumbered then: a chain enabled in neither
set keeps its own number, and an estimate that it starts once the new set
is active takes that set, whatever its number. A change that arrives while
an earlier one is pending replaces it if no chain has started ``E`` or been
renumbered past it, and otherwise waits until the earlier change has become
active.

A change taken with the block at rest is the exception to these rules. At
rest, no partition has an estimate in hand, no beat of an estimate is in
the ingress, and the engine is idle, so every
output of the estimates sent is out. The ports cannot tell a front end
that skipped estimates from one that is about to send the estimate that the
others have sent, so a change taken at rest takes the front ends as in
step: it is a new change even when one is pending, and every chain enabled
in the active or the new set moves to ``E``, the newest next number of
those chains. The next estimate of each of them then takes part in one
barrier. A write that enables a chain after a spell in which a front end
may have skipped estimates (mask 0, or a front end silent) is therefore
made at rest (interface, Where requests meet).

A write made at rest reaches the core only after its crossing, and the
front ends may offer their next estimates in the cycle after its data
phase. So ``csm_cdc`` raises a flag at the end of the data phase of every
write to a configuration register and holds it until the set that carries
the write is in, and the core sees the flag through a synchronizer within
three ``clk`` cycles. The first beats that the block takes at rest wait
five cycles in the ingress before any estimate starts. If the flag is up at
rest or rises within those cycles, the beats wait until it falls, and the
change that the write brings is taken as at rest. A write made while
traffic runs is seen too late for that and is taken as such. A first beat
taken less than three ``clk`` cycles before the end of the data phase may
count either way, as the synchronizer decides. Each estimate started from
rest thus starts five cycles later, and later still when a write was made
with it, until the write's handshake is back at rest.

Estimate numbers are 8 bits and wrap. Two numbers are compared modulo 256:
``a`` is at or after ``b`` when ``(a - b) mod 256`` is below 128. Enabled
chains stay within two numbers of each other, so the comparison does not
meet the ambiguous half. An estimate is 256 beats by count.
``fe<c>_last`` is checked against the count in the partition, and a
mismatch sets the chain's framing error and changes nothing else.

The engine reports every closing of beat 0 with the chains that took part.
A chain that had not started that estimate, ``n``, when its beat 0 closed
can no longer join it (see Profile exchange), and is late for it; a chain
further behind than ``n`` is first moved to ``n``. The ports cannot tell
a front end that is late with ``n`` from one that skipped it, so the block
decides by the others' starts. The first beat of the late chain's next
estimate waits in the ingress until a chain enabled for that estimate
starts ``n + 1`` or a later number, or for at most 1,024 cycles. From the
cycle in which one does (at once, if one has already started it when
beat 0 closes), the late chain is renumbered to ``n + 1``, and its
estimate takes part in that barrier. If none does within the wait, the
estimate keeps the chain's next number, ``n``: it is excluded from ``n``
and answered alone, and the chain's estimate after it is numbered
``n + 1``. That estimate takes part in the others' barrier of ``n + 1``
only if the chain starts it before beat 0 of ``n + 1`` closes, as when a
front end that was late with ``n`` sends ``n + 1`` with the others.
A front end that skips an estimate therefore rejoins the others when its
chain offers the next estimate no more than 1,024 cycles before the first
of them starts it. Offered earlier than that, each of its estimates is
taken as the one before, answered alone, and costs the others' barrier a
timeout, for as long as it stays that far ahead. A late front end misses
only the estimate that it was late for when it offers that estimate more
than 1,024 cycles before the others start their next; its start then
comes 1,024 cycles after its first beat. Offered closer to their next
start, the late estimate is combined with the others' next, and each
later estimate that the front end sends without a gap with the others'
estimate of the round after. A chain in step
is never renumbered, because it has started the estimate before its beat
0 closes, or is still computing and keeps the barrier waiting. The drain
for BIST counts an estimate from its start.

If the core is reset while a configuration transfer is in flight, the
``hclk`` side completes the four-phase cycle once the core side is back at
zero, and then answers the core's reload request with the whole set, so
the inputs always open again.

After a core reset every ``fe<c>_ready`` stays low until the configuration
has been received from ``hclk`` and applied.

Memory BIST
-----------

March C- (``{up/down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up/down r0}``, 10N) runs on all 36 SRAMs at once, one sequencer in each
partition and one in ``csm_mbist_ctrl`` for the profile SRAMs, with solid
all-zero and all-one words, one operation a cycle, about 2,600 cycles.

MBIST_CTRL sets a start level in ``tck``, cleared by ``trst_n``. It reaches
``clk`` as the request of a four-phase handshake through a ``csm_sync``.

To start, the controller lets every enabled chain's input finish the newest
estimate number that an enabled chain has started and closes each input
after that estimate's last beat (a disabled chain's after its current
estimate). An enabled chain that has not started that number closes once no
chain has an estimate in hand and the engine is idle, since no barrier then
waits for it, so a silent chain does not hold the run. The controller waits
until every input is closed, no chain has an estimate in hand and the engine
is idle. It then pulses ``bist_start`` to the partitions and runs its own March.
``busy`` rises at the request and ``done`` when every sequencer has
finished, with a 36-bit fail map (bit ``8p + i`` for SRAM ``i`` of
partition ``p``, bits 32 to 35 for the profile SRAMs). Afterwards the
profile valid bits are cleared and the inputs open again.

The ``clk`` side acts only on a rising request after it has seen the
request low since its own reset. If the request is already high when the
core leaves reset, the core acknowledges it at once without a run and
reports ``not_run``, so that the handshake returns to zero.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - Partitions, engine, merge and ingress return to idle and drop every
       estimate in hand. ``fe<c>_ready`` stays low until the partitions are
       out of reset and the configuration is back from ``hclk``. While the
       core is in reset, a flag synchronized into ``hclk`` makes the AHB
       slave answer every access to a core register with ERROR.
       Configuration registers keep their values.
   * - ``hresetn``
     - Configuration registers return to their defaults, which are sent
       to the core as a numbered change. The address-phase capture of the
       AHB slave takes ``hresetn`` directly, so an access in the first
       cycle after the reset is captured and held with ``ahb_hreadyout``
       low until the slave is out of reset, and then performed.
   * - ``trst_n``
     - The TAP and its start level are cleared, nothing else.

No reset of one domain starts a BIST run.

Scan
----

Every flop of every domain, the TAP's included, is on a scan chain. Flops
are mapped to ``DFFHQNx*`` by synthesis, swapped for ``SDFHx*`` by an odb
script after floorplan, and stitched by placement after global placement.
Each partition has 6 chains and the top 6 of its own, so the top has
``scan_in[29:0]`` and ``scan_out[29:0]``: chains 0 to 5 are the top's and
chain ``6 + 6p + k`` is chain ``k`` of ``u_chain<p>``. A chain holds at
most 1,000 flops and the chains of one level are within 5% of each other.
A ``csm_lockup`` sits wherever a chain changes clock domain and at the end
of every partition chain, ahead of its ``scan_out`` pin. At the top each
partition chain's latch feeds one rising-edge flop that drives the
``scan_out`` port, because a latch that opens at the falling edge leaves no
room for the 4 ns output budget in shift. That flop counts in the chain's
length. Clock gates take ``scan_en`` on the ICG's SE pin.

The chain counts follow from the flop counts of the synthesized netlists.
At four lanes a partition holds 5,467 flops, about 910 in each chain, and
the top's own six chains 911 to 950 (5,719 flops in all at top-16). At two
lanes a partition holds 4,894 flops (the third multiplier's registers, the
second extension unit, half of the read register and of the window's scan
stages go), 816 a chain, 14% below the top's own chains and outside the
5%. The top therefore puts some of its own flops into the partition
chains. Each of the 24 partition chains is followed at the top by a
segment of top flops ahead of its ``scan_out`` port, the first of them the
rising-edge flop above, so that all 30 chains at the top's ports hold
about ``(4*F_p + F_t) / 30`` flops, with ``F_p`` the flops of a partition
and ``F_t`` the top's own. At two lanes that is (4 x 4,894 + 5,719) / 30,
about 843 flops a chain, with segments of about 27 flops, taken from
``clk`` flops next to the partition's pin edge so that no segment changes
clock domain. At four lanes each segment is the one flop. The figures are
set again from the netlists of the run that builds the chains.

Every SRAM sits in its wrapper behind a BIST mux on all inputs. In test
mode the wrapper holds ``ce_in`` low and drives the read data from an XOR
compression of the SRAM's inputs (address, write data, write enable and
chip enable, folded to the output width), so the logic on both sides stays
controllable and observable. The BIST mux select comes from a scanned
sequencer flop, so both legs are tested.

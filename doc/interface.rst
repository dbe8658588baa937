Rondavel-CSM interface
======================

The block takes one 128-bit input stream from the front end for each
receive chain and sends one 256-bit output stream to the detector. Its
registers are reached through an AHB-Lite slave and its memory BIST through
an IEEE 1149.1 TAP. Function and number formats are in the Rondavel-CSM
specification.

Top ports
---------

All streams are valid/ready. A beat moves on a rising ``clk`` edge with
valid and ready both high, and valid stays high with its data until the
beat moves.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and its active-low reset
   * - ``fe<c>_valid``, ``fe<c>_ready``
     - in, out
     - 1
     - clk
     - input stream of receive chain ``c`` (0 to 3)
   * - ``fe<c>_data``
     - in
     - 128
     - clk
     - beat ``b`` (0 to 255) carries bins ``4b`` to ``4b + 3``, bin
       ``4b + q`` in bits ``32q + 31`` to ``32q`` (I high, Q low)
   * - ``fe<c>_last``
     - in
     - 1
     - clk
     - high on beat 255
   * - ``fe<c>_tag``
     - in
     - 6
     - clk
     - spatial stream and profile number, constant over an estimate
   * - ``det_valid``, ``det_ready``
     - out, in
     - 1
     - clk
     - output stream to the detector
   * - ``det_data``
     - out
     - 256
     - clk
     - beat ``b`` (0 to 127) carries bins ``8b`` to ``8b + 7``
   * - ``det_last``
     - out
     - 1
     - clk
     - high on beat 127
   * - ``det_chain``, ``det_tag``, ``det_noise``
     - out
     - 2, 6, 16
     - clk
     - receive chain, tag and final noise floor ``N_I`` of the estimate,
       constant over it
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock and its active-low reset
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - in, in, in, in, out
     - 1
     - tck
     - IEEE 1149.1 TAP, with ``tap_tdo`` changing on the falling edge and
       0 outside Shift-IR and Shift-DR (the block has no TDO enable)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test mode and scan enable, static in each mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30
     - clk
     - scan chains (``scan_out`` is low in functional RTL)

Partition pins
--------------

All pins of ``csm_chain`` lie on the long edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the synchronous active-low reset from the reset
       pipeline of the top
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 6, 6
     - test controls and the six chains
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``, ``in_tag``
     - in, out, in, in, in
     - 1, 1, 128, 1, 6
     - input stream, as ``fe<c>_*``
   * - ``cfg_estimate``, ``cfg_iterations``, ``cfg_threshold``
     - in
     - 8, 2, 8
     - number and configuration of the estimate, valid with every beat of
       ``in_*`` and shadowed on its first beat
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_last``,
       ``out_tag``, ``out_noise``
     - out, in, out, out, out, out
     - 1, 1, 256, 1, 6, 16
     - output stream, as ``det_*``
   * - ``xp_valid``, ``xp_ready``
     - out, in
     - 1
     - exchange command handshake
   * - ``xp_command``, ``xp_estimate``, ``xp_tag``, ``xp_beat``
     - out
     - 2, 8, 6, 4
     - ACCUMULATE (1) or READ (2), estimate number, tag, beat
   * - ``xp_data``, ``xp_noise``
     - out
     - 256, 16
     - sixteen tap powers and ``N_own`` (ACCUMULATE)
   * - ``xc_valid``, ``xc_beat``, ``xc_data``, ``xc_noise``
     - in
     - 1, 4, 256, 16
     - the answer to the oldest command of this partition, always
       accepted
   * - ``sts_busy``
     - out
     - 1
     - an estimate is in hand, from its first input beat to its last
       output beat
   * - ``sts_noise``, ``sts_window_first``, ``sts_window_last``
     - out
     - 16, 8, 8
     - ``N_I`` and window of the last estimate (first 255 and last 0 for
       an empty window)
   * - ``sts_framing``
     - out
     - 1
     - one-cycle pulse for each beat on which ``in_last`` disagreed with
       the beat count
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts March C- on the eight SRAMs
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1, 1, 8
     - BIST status (``done`` and ``fail`` hold until the next start)

The partition's stream rates follow its FFT lanes. At two lanes, the
width built, it takes one input beat every two cycles (``in_ready`` is low
in the cycle after each beat) and sends one output beat every four cycles.
At four lanes it takes a beat every cycle and sends one every two. The
top's ingress and merge buffer the difference, so the ports of
``csm_top`` keep their handshakes at either width.

A partition has at most three exchange commands whose answers are owed or
held in its answer register and buffer entry, and at most two of them wait
for their answer on ``xc_*`` at any time, because a third commits only
while the entry holds an answer (the credit rule in the Rondavel-CSM
specification, Profile exchange). It receives one answer for each command,
in order, and takes the answers by that order. The hardware does not read
``xc_beat``. Only an assertion in the exchange unit compares the beat
number with the expected one, in simulation, and sign-off lists the input
as unread on purpose.

Registers
---------

The registers are 32-bit words on AHB-Lite, little-endian. Configuration
registers (0x000 to 0x0ff) live in ``hclk`` and answer in every state of
the core. Core registers (0x100 and up) are answered with ERROR while the
core is in reset. Only word accesses (``ahb_hsize`` 2) at aligned
addresses are supported. Any other size, an unaligned address or an
unmapped address gets an ERROR response. A transfer answered with ERROR
changes nothing. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - block identifier 0x0c5a0100
     - 0x0c5a0100
   * - 0x004
     - ``CONTROL``
     - RW
     - [3:0] chain mask, [9:8] window iterations (0 reads as written and
       acts as 1), [14:12] averaging shift
     - 0x0000_330f
   * - 0x008
     - ``THRESHOLD``
     - RW
     - [7:0] window threshold over the floor, unsigned Q4.4
     - 0x60
   * - 0x00c
     - ``TIMEOUT``
     - RW
     - [15:0] barrier timeout in ``clk`` cycles, 0 for none
     - 1024
   * - 0x010
     - ``CONFIG_STATUS``
     - RO
     - [0] a configuration change, written or sent after a reset, not yet
       taken by the core (it then applies from its estimate ``E``),
       [1] core in reset
     -
   * - 0x100
     - ``CORE_STATUS``
     - RO
     - [3:0] ``sts_busy`` of each chain, [4] engine idle, [5] BIST busy,
       [6] every input closed (for a BIST run, or until the configuration
       has arrived after a core reset)
     -
   * - 0x104
     - ``TIMEOUTS``
     - RO, write clears
     - [15:0] chains excluded by barrier timeout, saturating
     - 0
   * - 0x108
     - ``ERRORS``
     - W1C
     - [3:0] tag error of each chain, [7:4] framing error of each chain
     - 0
   * - 0x110 + 4c
     - ``CHAIN_STATUS<c>``
     - RO
     - [15:0] ``N_I``, [23:16] window first, [31:24] window last, of the
       estimate that the partition sends or sent last. It changes when the
       partition begins to send that estimate, which can be while the merge
       still sends up to three other estimates on ``det``, and holds across
       BIST.
     - 0

Core registers are cleared by ``rst_n``. Core status reaches ``hclk`` as
a snapshot by toggle handshake, at least once every 64 ``hclk`` cycles. A
read returns the newest snapshot and can miss changes younger than one
snapshot. A write to ``TIMEOUTS`` or ``ERRORS`` is sent to the core like a
configuration change, and a timeout or error that happens in the same
cycle as its clear is kept.

TAP
---

The TAP follows IEEE 1149.1, with a 4-bit instruction register that
captures 0001. ``tck`` must run while ``trst_n`` is low, and ``tap_tms``
must be high on the first two rising edges of ``tck`` after ``trst_n``
rises. The instruction after ``trst_n`` or Test-Logic-Reset is
IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x1c5a0001
   * - 0100
     - ``MBIST_CTRL``
     - 1 bit, the start level, captured and updated
   * - 0101
     - ``MBIST_STATUS``
     - 39 bits captured: [0] busy, [1] done, [2] not_run, [38:3] fail map.
       Done and the fail map hold until the next run starts or the core is
       reset.
   * - 1111 and every other code
     - ``BYPASS``
     - 1 bit

Bit 0 of a data register leaves ``tap_tdo`` first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Two or more chains present the same ACCUMULATE beat in one cycle
     - One barrier serves all of them, and the answer reaches each in the
       same cycle.
   * - READs from several chains pending at once
     - Served one a cycle, round robin from the chain after the one
       served last.
   * - A READ meets an ACCUMULATE write on its SRAM, or reads an address
       with a write in flight
     - The READ waits and then returns the written value.
   * - A chain arrives at a barrier after the timeout closed it, having
       started the estimate more than 1,024 cycles after offering it and
       before any chain enabled for its next estimate started the next
       number
     - It is excluded from that estimate and answered alone with READs
       of the stored profile. Its next estimate is numbered after the one
       it missed, and takes part in that barrier if the chain starts it
       before beat 0 of that number closes (specification,
       Configuration).
   * - A front end skips an estimate, and beat 0 of it closes without its
       chain
     - The first beat of the chain's next estimate waits until the first
       chain enabled for it starts the next number, or for at most 1,024
       cycles. Started with them, the estimate is numbered with the others
       and takes part in their barrier. If none starts within the wait, it
       is taken as the estimate that it missed and answered alone. The
       chain's estimate after it takes part in the others' next barrier
       only if the chain starts it before that barrier's beat 0 closes. A
       front end that offers each estimate more than 1,024 cycles ahead
       of the others is answered alone in every round, one estimate
       behind (specification, Configuration).
   * - A configuration write enables a chain
     - Made at rest (every output of the estimates sent is out and no
       front end is in the middle of an estimate), the write puts every
       chain enabled in the old or the new set at one next number, so the
       next estimate of each front end takes part in one barrier. A write
       that enables a chain after a spell in which a front end may have
       skipped estimates (mask 0, or a front end silent) must be made at
       rest. The front ends may offer their next estimates in the cycle
       after the write's data phase, since the first beats taken at rest
       wait in the block until the write has crossed. A first beat taken
       less than three ``clk`` cycles before the data phase ends may count
       as offered before or after the write (specification,
       Configuration). Made while traffic runs, the write lets a chain
       that reached its next number by its own start keep it, so an
       estimate that it sends with the other chains' estimates of one
       round takes part in their barrier, and a chain whose number stands
       from reset or a renumbering takes the newest next number of the
       chains of the active set when it is behind it. A change renumbers
       no chain when it becomes active.
   * - A chain answered alone reads the tag that the others are
       accumulating in the same cycles
     - It gets each word from before or after their write. The order is
       free.
   * - A chain presents another tag than most chains at beat 0
     - It is excluded, its tag error is set and it is answered alone.
   * - Several chains finish an estimate while the merge is busy
     - The merge finishes the estimate it is sending, then takes the
       next chain in round-robin order that has one ready.
   * - A configuration write while a change is pending
     - Made at rest, it is taken at once as a new change, as above.
       Otherwise it replaces the pending change if no chain has started
       its estimate or been renumbered past it, else is held until every
       chain enabled in either set has started the estimate before it or
       been renumbered to it or later.
   * - An AHB read of a core register while the core updates it
     - The read returns the newest snapshot. The order is free within one
       snapshot period.
   * - An AHB write to ``ERRORS`` or ``TIMEOUTS`` in the cycle of a new
       event
     - The new event is kept.
   * - MBIST_CTRL set while traffic runs
     - Traffic drains as the specification says, BIST runs, and traffic
       resumes with the next estimate of each input. An enabled input that
       sends nothing does not hold the run.
   * - MBIST_CTRL set while ``rst_n`` is low, or the core reset between
       request and acknowledge
     - No run starts. ``not_run`` is reported and the handshake returns
       to zero.
   * - Any reset of one domain alone
     - No BIST run starts.

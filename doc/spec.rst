Sausalito-XCDR specification
============================

Sausalito-XCDR (level and top module ``xcdr``) is one client-quad block of
the OTN storage-extension mapper. It serves four 16GFC ports or two 32GFC
ports on one time-sliced pipeline. In M16 it terminates the (2112,2080)
Fire-code FEC of each port. In both modes it transcodes the client stream
into 513b superblocks and gears them onto a 128-bit line bus, and on
egress it does the reverse and regenerates scrambling and FEC parity. The
mapper carries four of these blocks.

The block is one flat ASAP7 layout at 1062.5 MHz with about 50,000 placed
instances and seven ``fakeregfile_128x64`` macros. Ports, bus formats and
registers are in the interface document (Sausalito-XCDR interface). This
document covers how the block works inside and why.

Rates
-----

.. list-table::
   :header-rows: 1

   * - item
     - M16
     - M32
   * - core clock
     - ``clk_fc16``, 850.0 MHz, 1176.47 ps
     - ``clk_fc32``, 1062.5 MHz, 941.18 ps
   * - calendar
     - 4 slots, one per port
     - 10 slots, ports 0 and 1 alternate
   * - client unit
     - one 66-bit word per slot
     - one 257b block in four of a port's five slots
   * - superblock
     - eight 66b blocks, one per 8 cycles
     - two 257b blocks, one per 10 cycles
   * - superblock rate
     - 106.25 M/s
     - 106.25 M/s

Both modes carry 106.25 M superblocks/s, 54.5 Gb/s. The line bus moves 128
bits at 625 MHz (80 Gb/s), so a 65-word frame of 16 superblocks loads it
to 69%. A frame lasts 602 ns in M16 and 301 ns in M32, which bounds the
egress realignment after a flush.

A Fire codeword is 2112 bits, 32 client words. A port gets a word every
four cycles, so a codeword takes 128 cycles. Unless the slip offset is
zero a codeword spans 33 words, and its last bit arrives 128 cycles after
its first.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - use
   * - ``clk_fc16``, ``clk_fc32``
     - client reference synthesizer, related
     - core clock through ``ck_mux``
   * - ``clk_odu``
     - OTN line synthesizer, asynchronous
     - line side, ``cfg``, ``mode_ctl``
   * - ``scan_clk``
     - tester
     - every flop in shift, through the DFT muxes

The core tree starts at ``ck_mux``. Each client clock has a two-flop
synchronizer for the select and a falling-edge enable flop, each enable
waiting for the other leg's to fall, and the two gated legs meet in one
AO22 so that rising and falling edges pass the same gate. A DFT mux follows
(``scan_mode`` selects ``scan_clk``). Behind it a small ungated branch
carries the gate-enable synchronizer, the reset synchronizers and the core
side of the ``mode_ctl`` and count handshakes. Then comes the root clock
gate, and behind it the unit gates, which are cloned at the leaves of the
tree. The Fire units (``ig_lock``, ``ig_syn``, ``ig_cwb``, ``ig_trap``,
``ig_corr``, ``eg_fenc``) share a gate that is closed in M32. ``clk_odu``
has its own DFT mux and no gate.

The root gate is open while any port is enabled, for 64 cycles after the
last port is disabled (so the port can be flushed), while a mode change or
restart runs, while a count copy is pending, while the core reset is
asserted and while ``scan_mode`` is high.

Store gates
~~~~~~~~~~~

Since release 1.0 the per-port stores of the gearboxes and transcoders sit
behind gates of their own. A store loads only in its port's slots, so each
gate takes the store's load condition as its enable, and the store keeps
its value between loads without a hold mux. The enables are decoded from
registers in one or two levels of logic. The flow copies each gate into
leaf gates of about 30 flops, as it does the Fire gate.

The test enable of every store gate is ``scan_en`` AND ``scan_mode``, from
an AND of its own. In shift every flop behind the gates is clocked. In
capture a gate follows its load condition, and a store that is not loaded
keeps its value, which is what the hold mux of release 1.0 gave. The
functional SDCs hold ``scan_en`` and ``scan_mode`` low, so the test enable
is 0 there. The shift SDC holds ``scan_en`` high and leaves ``scan_mode``
free at this AND, because OpenSTA passes no clock through a gate whose
test enable is held at 1.

.. list-table::
   :header-rows: 1

   * - unit
     - store
     - gates
     - flops a gate
     - enable
   * - ``ig_gear``
     - port buffer (``rest``, ``shift``, ``step``) of port p
     - 4
     - 535
     - superblock of port p accepted, or a word of port p written
   * - ``ig_xcode``
     - slot j of port p (block, control flag, rank)
     - 28
     - 68
     - slot j of port p loaded
   * - ``eg_ungear``
     - 128-bit chunk c of port p's holding register (chunk 3 with the
       flag, 129 bits)
     - 16
     - 128, 129
     - word c or word c+1 of port p written
   * - ``eg_ungear``
     - carry of port p
     - 4
     - 127
     - word 4 of an aligned superblock of port p sorted
   * - ``eg_xcode``
     - held superblock of port p
     - 4
     - 513
     - superblock of port p taken
   * - ``eg_xcode``
     - unit block j of M32 port p
     - 6
     - 66
     - block j of port p's 257b unit written

The 62 gates hold 9,052 flops.

Insertion budget
~~~~~~~~~~~~~~~~

Insertion is measured from the clock pin at SS with the mux and gates
included. The client PCS bank's tree is 350 ps, and both blocks are timed
to the pin clocks, so the core clock aims for 350 ps from below and treats
300 ps as the floor of the window (see Port timing). ``clk_odu`` has only
the 350 ps ceiling, since the mapper's side is timed with 800 ps budgets
against our own arrival. Insertion and skew are measured at the registers;
the ``ck_mux`` flops sit on the raw pin clocks before the tree and are
left out.

.. list-table::
   :header-rows: 1

   * - stage
     - ps at SS
   * - pin to ``ck_mux`` and AO22
     - 40
   * - DFT mux
     - 40
   * - root gate
     - 40
   * - trunk, three stages with wire on M5 and up
     - 150
   * - leaf gate or leaf buffer
     - 45
   * - total
     - 315

The clock path uses SLVT cells and the macros' clock pins hang on the
register tree. Skew is at most 80 ps per clock in m16 and m32.

Units
-----

The core runs on the selected client clock. One pipeline is time-sliced
over the ports: in each cycle every stage works on the port of its slot,
and per-port state is held in arrays indexed by that port.

Ingress
~~~~~~~

1. ``ig_in`` registers ``cl_rx_*`` at the west edge and tracks the
   calendar. In M16 it passes each port word on. In M32 it assembles the
   four words of a 257b block.
2. ``ig_lock`` (M16) applies the bit slip with a 132-to-66 barrel shifter
   over the previous and current word of the port. While the port is not
   locked it runs a sliding syndrome over the raw words,
   ``s' = s x^66 + w_new + w_old x^2112 mod g``, and compares it with the
   constant syndrome of PN-2112. ``w_old`` is the word 32 words back, read
   from the codeword buffer, whose read port the port does not use while
   it hunts. Once locked it removes PN-2112 from each aligned word with a
   32-entry constant table indexed by the word number.
3. ``ig_syn`` keeps the 32-bit syndrome of each port's current codeword.
4. ``ig_cwb`` writes each aligned word into the codeword buffer. An entry
   holds two words across the three macros (132 of 192 bits, written under
   a bit mask), and each port owns a ring of 64 words, two codewords.
5. ``ig_trap``, one per port, takes a finished nonzero syndrome and tests
   ``TRAP_PAR`` burst positions per cycle in a one-cycle loop: test the
   positions, stop at the first trap, advance the syndrome by
   ``x^TRAP_PAR``. It returns the position and the 11-bit pattern, or
   uncorrectable after ``2112 / TRAP_PAR`` cycles.
6. ``ig_corr`` reads the codeword back one word per port slot, applies the
   burst (at most two words), drops the parity and restores 66b blocks. The
   blocks of an uncorrectable codeword get sync header 00. A realign can
   take a slot from a port, so a codeword may be trapped before the read-out
   of the previous one has ended. It then waits and starts in the port's
   next slot after that read-out, which corrects with a copy of its trapper
   results. A read-out still starts within 17 port words of its codeword's
   last word (as many as arrive during the search at TRAP_PAR 32), so its
   ring half is not rewritten before it is read.
7. ``ig_dscr`` descrambles with 1 + x^39 + x^58 and a 58-bit history per
   port, over the 64-bit payload in M16 and the 256-bit payload of a 257b
   block in M32.
8. ``ig_xcode`` collects eight 66b blocks or two 257b blocks of a port
   (the 257b blocks are first decoded to 66b blocks) and codes one 513b
   superblock.
9. ``ig_gear`` places each superblock in the port's line frame. Superblock
   ``k`` of a frame starts at bit ``k`` of a word, so the shift is at most
   15 bits. A superblock makes five queue writes. The partly filled last
   word is written under the mask as soon as the superblock is complete
   and finished by the next superblock's first write, so no bit waits for
   the following superblock.
10. ``ig_fifo`` holds four 32-word queues, one per port, in two macros
    written on the core clock and read on ``clk_odu``. The address gives
    the tag, Gray pointers cross in two-flop synchronizers, and the frame
    mark sits in a 128-bit flop sidecar.
11. ``ln_tx`` (``clk_odu``) serves the non-empty queues in turn and takes
    a response from ``cfg`` only in a cycle in which no queue has a word.
    Its output registers at the east edge hold while ``ln_tx_ready`` is
    low, and only ``rst_n`` clears them and its two word stages.

Egress
~~~~~~

1. ``ln_rx`` (``clk_odu``) registers ``ln_rx_*``, writes port words into
   the egress queues and passes tag 7 to ``cfg``. It computes the ready
   bits from each queue's room and the words in flight.
2. ``eg_fifo`` holds four 32-word queues in two macros written on
   ``clk_odu`` and read on the core clock.
3. ``eg_ungear`` rebuilds each port's superblocks from its line frames,
   aligned by the frame mark, and holds one complete superblock per port
   for ``eg_xcode``.
4. ``eg_xcode`` runs the egress calendar. It takes a port's next
   superblock when the previous one is used up and turns it into eight 66b
   blocks (M16) or two 257b blocks (M32), one unit per slot of the port. A
   missing superblock is replaced by idle blocks and counted.
5. ``eg_scr`` scrambles the payloads with 1 + x^39 + x^58.
6. ``eg_fenc`` (M16) transcodes to 65b, computes the 32 parity bits,
   applies PN-2112 and packs each codeword into 32 words. Word ``i`` of a
   codeword needs the first ``i+1`` bits of block ``i+1``, so the encoder
   runs one block behind.
7. ``eg_out`` drives ``cl_tx_*`` from registers at the west edge in
   calendar order.

Control
~~~~~~~

* ``cfg`` (``clk_odu``) decodes requests, holds MODE, and answers from a
  four-word response queue.
* ``core_cnt`` (core) holds the core-side counts. A count read sends a
  request toggle and the count's number to the core. The core copies that
  count into a holding register and clears it in the same cycle, then
  returns an acknowledge toggle, and the holding register stays still
  until the next request. Reading one count never touches another.
* ``mode_ctl`` (``clk_odu``) runs mode changes and restarts
  (Sausalito-XCDR interface, Mode change and restarts), applies port
  enables with a 64-cycle minimum off time, and drives the mux select.
* ``core_ctl`` (ungated core branch) synchronizes the resets, mode, port
  enables and gate requests into the core and returns the core's release.

Resets
------

``rst_n`` is asynchronous. Each domain has a two-flop synchronizer that
gives a synchronous reset, because ASAP7 scan flops have no asynchronous
reset. The two select flops of the ``clk_fc32`` leg in ``ck_mux`` are the
only ones reset asynchronously. ``rst_n`` forces that leg off, so the core
runs on ``clk_fc16`` during reset and every core register, the Fire units
included, sees reset edges. After reset ``mode_ctl`` changes to M32 by the
normal sequence. The ``ck_mux`` flops are not scanned, because they run on
the raw client clocks.

From the ``clk_odu`` edge at which the write is taken on ``ln_rx`` to the
edge at which the ready bits rise, a change to M32 takes 42 to 44
``clk_odu`` cycles, a change to M16 30 to 31 and a restart 24 to 25. When
leaving M16 the core reset is asserted while the mux is still on
``clk_fc16`` and the Fire gate is open, so the Fire units are reset too.
The Fire gate enable falls once the core reports the reset, and the mux
select changes eight cycles later. The enable rises only after the mux
reports ``clk_fc16``. ``core_cnt`` takes the Fire events only in M16.

* A reset of the core domain alone (mode change or core restart) clears
  the core datapath and the line side of both queues. ``mode_ctl`` holds
  the line interface low throughout, so no word is taken or read from a
  queue for a port whose logic is in reset. Registers, counts and the kept
  bit offsets survive.
* A reset of the line side alone (line restart) clears both queues,
  ``ln_rx``, ``ig_gear``, ``eg_ungear`` and egress play-out.
  Lock and decoder state survive, so ingress superblocks resume at the
  next frame.
* A port disable clears the port's state in both domains. On enable the
  port hunts for lock, ``ig_gear`` starts a new frame and ``ln_rx`` takes
  the port's words from the next frame mark.

M16 latency
-----------

A client word must reach the ingress queue within 232 ``clk_fc16`` cycles
(273 ns). A word has reached the queue once all of its bits are written
into it, so we count whole ``clk_fc16`` cycles between two edges of the
core clock:

* The count starts at the edge at which ``ig_in`` registers the word
  from ``cl_rx_data`` at the west port.
* It ends at the edge at which the ingress queue macros (``u_igf0`` and
  ``u_igf1``) take the write that holds the last of the word's bits to be
  written, with write enable high and that bit's mask bit set.

The bits of a word land where the 513b code places them. In an all-data
superblock, payload bit ``d`` of block ``i`` goes to bit ``1+64i+d`` and
the sync headers to bit 0. Fire parity is never written to the queue, so
it does not count, and a word of parity alone is not timed. The figure is
``m16_latency_cycles``, the worst word of a run.

The first word of a codeword waits longest for the decoder. With a
nonzero slip its codeword is complete at cycle 128.

.. list-table::
   :header-rows: 1

   * - cycle (TRAP_PAR = 40)
     - step
   * - 128
     - the codeword's last bits are registered in ``ig_in``
   * - 129
     - final syndrome
   * - 131
     - trapper loaded with ``s x^40886 mod g``
   * - 184
     - search done after ceil(2102 / 40) = 53 cycles
   * - 185
     - read of word 0, at the port's next slot
   * - 213
     - read of word 7 (eight reads, one per slot)
   * - 215
     - block 7 corrected and restored
   * - 216
     - descrambled
   * - 218
     - superblock coded (two stages)
   * - 219 to 231
     - the superblock's five queue writes, after those of any port that
       finished just before

Another TRAP_PAR moves every row from 184 on by the change in the search's
cycle count: at TRAP_PAR 48 the search takes 44 cycles and the first write
comes at 210, at 36 it takes 59 and the first write comes at 225.

The first word's last bits go out in the superblock's first write. A word
that carries the end of block 7 and the start of block 8 (and likewise
15/16 and 23/24) can wait about four cycles longer. Its last bits go out
in the first write of the next superblock, 32 cycles after that of the
first, while the word itself arrives 28 cycles after the first word when
the slip offset puts the start of block 8 in the codeword's eighth word.
``ig_gear`` may also hold a first write back while it serves ports that
finished just before.

``make check-latency`` runs the RTL in M16 with four ports at random slip
offsets and correctable bursts, probes the write ports of both macros and
times every word as above. At each TRAP_PAR below its worst word is the
one that carries the end of block 7 and the start of block 8 of one
codeword on port 0:

.. list-table::
   :header-rows: 1

   * - TRAP_PAR
     - worst word (cycles)
     - margin
   * - 32 (planted fault)
     - 239
     - -7
   * - 36
     - 231
     - 1
   * - 40
     - 223
     - 9
   * - 44
     - 219
     - 13
   * - 48
     - 215
     - 17

TRAP_PAR is 40 from run r15 on; r14 and earlier runs were built at 48.
It is the value nearest the cell estimate that meets both this bound and
the testbench's line latency below. At 36 the check gives 231 cycles
(227 to 231 on five seeds, run r14b), but the testbench's ``m16_burst``
test fails there: a word reached ``ln_tx`` 293,212 ps after arrival,
against its limit of 292,141 ps (run r15a). At 40 the testbench reads 240
cycles to ``ln_tx``. Run r08 counted to the write that completes the
word's superblock, which is up to four writes later, and found 239 cycles
at 40 and 231 at 48. Note that the check uses a few seeds and all-data
blocks, so its worst word is a sample and not a bound.

The testbench sees only the ports, so it cannot time the queue write. It
counts from the same start edge to the ``ln_tx`` transfer of the line
word that holds the bit, which adds the queue crossing and the waits on
the line bus. The last word of superblock ``k`` also carries the first
bits of superblock ``k+1`` and leaves only after that one is coded, so
the testbench times the bits of that shared word by the superblock's
fourth word. It allows 12 ``clk_odu`` cycles on top of the 232 cycles and
prints ``m16_line_latency_cycles``, rounded up to whole ``clk_fc16``
cycles. This figure is not the latency defined above.

Egress wander
-------------

After reset, a mode change, a restart or a port enable a port's queue is
empty and its play-out has not started. Play-out starts when the queue holds
16 unread words behind the port's first frame mark, which at the client rate
are the words behind the five of its first superblock, so with the write of
the port's 21st word after the mark. From then on the calendar takes one
superblock of the port every S core cycles (32 in M16, 20 in M32), so
superblock K is taken in the cycle that starts at D0 + K S. The client rate
is one word per T = 16 S / 65 cycles (9.267 ns in M16, 4.633 ns in M32). We
draw the schedule at this rate through the ``clk_odu`` edge e20 that takes
the 21st word, so word w is due at n(w) = e20 + (w - 20) T, and bound how far
a word may stray from it. Below, o is a ``clk_odu`` cycle (1.6 ns), c a core
cycle and N the number of enabled ports (4 in M16, 2 in M32). The steps come
from the RTL:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - a taken word moves the queue's write pointer
     - 1 o after the edge that takes it
   * - the core's synchronizer takes the pointer
     - at c1, the first core edge after that; a late resolution adds one
       cycle to every step below
   * - ``primed`` rises, the level having reached 16
     - 4 c after c1
   * - first take, at the port's next calendar slot
     - 0 to 3 c (M16) or 0 to 9 c (M32) after ``primed``
   * - slot request for a word that waits alone
     - 4 c after c1
   * - wait for the slot grant
     - at most N - 1 c, as the round robin serves every other waiting
       port at most once
   * - superblock complete after the grant of its last word
     - 3 c
   * - slot s of a port's burst after a take (the carry takes slot 0 in
       every superblock but a frame's first)
     - granted by (N + s (N + 1)) c, as a port asks again two cycles after
       each grant
   * - read pointer moves
     - 1 c after the grant
   * - ``ln_rx`` counts the read in its room
     - from the third ``clk_odu`` edge after the pointer moves, or the
       fourth when its synchronizer resolves late

Late words. Superblock K, the k-th of frame f, ends with word
W = 65 f + 4 k + 4 and is complete by c1(W) + (7 + a + m) c, with a grant
wait a of at most N - 1 and m = 1 when the synchronizer resolves late. It is
taken in time when that is no later than D(K), which holds when W is taken
more than 1 o + (7 + a + m) c before D(K), as c1(W) is the first core edge
after its pointer moves. The 21st word needs more than 1 o + 4 c to prime
the port, so D0 > e20 + 1 o + 4 c, and D(K) - D0 = K S =
(W - 20 + 16 + k / 16) T. A word taken L words late arrives by n(W) + L T,
so no superblock underruns while

   L <= 16 + k / 16 - (3 + N) c / T.

The first superblock of a frame (k = 0) is the tightest, at 15.11 words in
M16 and 14.98 in M32. A superblock whose words all wait at the take before
it is complete by D(K - 1) + (5 (N + 1) + 2) c, 27 cycles in M16 and 17 in
M32, well inside S.

Early words. ``ln_rx`` keeps a ready bit high while the queue has room for
the words in flight, so a word presented at edge e finds its bit low only if
the words taken by e - 2 o, less the reads counted by then, reach 31. For a
word w that comes at least two edges after the one before it, the read of
word w - 31 must then have moved the pointer no earlier than e - 5 o. Word
r = 65 f + 4 k + s (s = 1 to 4, or 0 to 4 in a frame's first superblock) is
read in slot s after the take of superblock K - 1, so its pointer moves by
D(K - 1) + (N + 1) (s + 1) c. The latest D0 is e20 + 1 o + (6 + j) c, from
the synchronizer's phase and late resolution, the four steps to ``primed``
and the calendar (j = 3 in M16, 9 in M32). A word taken E words early
arrives no earlier than n(w) - E T, so word w = r + 31 finds its bit high
while

   E < s + 15.0625 - k / 16 - (6 o + (6 + j + (N + 1) (s + 1)) c) / T.

Word r = 65 f + 61 (k = 15, s = 1) is the tightest, so the word at risk is
the 28th of the next frame, at 11.68 words in M16 and 8.79 in M32. A word
that follows the one before it on the next edge counts one word fewer in
flight, which only widens the bound. A word r that is itself late is read
within 1 o + (6 + N) c of its transfer, far too soon to hold word r + 31
while both stay within the figures below.

The interface therefore gives 11 words early and 15 late in M16, and 8 early
and 14 late in M32. With synchronizers that never resolve late the bounds
would be 11.98 and 15.24 words in M16 and 9.34 and 15.19 in M32. Every term
above is taken at its worst, whatever the phase of ``clk_odu``, the calendar
and the other ports' requests, so the figures hold at every such phase.

A realignment (interface, Line frame) clears ``primed``, which rises again
once 16 unread words wait behind the new mark, in the next cycle if they
already do when the mark is read. A port that has started takes only at
the end of its current superblock, so play-out keeps its calendar phase,
and the old frame's words that wait ahead of the mark set when the new
frame's first superblock is taken. D0 and e20 then have no fixed
relation, and the derivation above covers play-out only from its first
start after reset, a mode change, a restart or a port enable. The
interface gives no figures after a realignment.

Fire decoding
-------------

Let the final syndrome be ``s = r(x) mod g`` over the PN-free codeword.
A burst starting at line bit ``t0`` with pattern ``B`` (bit ``j`` of the
burst is the coefficient of ``x^(10-j)``) has ``s = x^(2101-t0) B mod g``.
The natural length of the code is 42987, so ``x^42987 = 1 mod g``. The
trapper starts from ``T0 = s x^40886 mod g`` (40886 = 42987 - 2101), so
step ``t`` holds ``T0 x^t = x^(t-t0) B mod g`` for a burst at ``t0``, which
is ``B`` itself at ``t = t0``. A trap is a step whose bits 31 to 11 are all zero. Steps 0 to 2101
are tested, the first trap wins, and steps 2102 to 2111 are masked,
because a burst in the last ten bits is already trapped at step 2101.

In one cycle the trapper forms ``T x^m`` for ``m`` below TRAP_PAR from six
base products ``T x^(8a)`` (constant 32-by-32 matrices) and at most seven
single LFSR steps each, so the deepest path is about 12 XOR levels, the
21-bit zero test and a priority encoder.

Port timing
-----------

Port budgets count from the mean clock arrival at our registers. The west
ports get 40% of the period in and out (470 ps in M16, 380 ps in M32), and
the east ports 800 ps. Because the client PCS bank's tree is 350 ps, the
mean-arrival budget equals a pin-clock budget only when our insertion is
also 350 ps. An early tree lets ``cl_tx`` change sooner after the pin edge
than the client bank assumes, which costs the bank hold margin. We
therefore hold insertion between 300 and 350 ps at SS and check the west
ports once more against the pin clocks with 350 ps of external latency.

Timing exceptions
-----------------

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - case analysis on the unselected mux leg (per mode)
     - the legs are exclusive behind ``ck_mux``; the selected leg's
       enable stays live, so its gating check is timed
   * - ``scan_mode`` and ``scan_en`` 0 in m16 and m32; in shift the DFT
       mux selects and the scan-enable gate are held instead of the port
     - the test inputs are static in each mode, and OpenSTA passes no
       clock through a gate whose test enable is held at 1
   * - m32: false path from and to registers on the Fire clock gate
     - the gate is closed in M32, so these registers never see a
       ``clk_fc32`` edge (assertion in ``xcdr``); they are timed in m16
   * - ``set_max_delay`` with ``-ignore_clock_latency`` and
       ``set_false_path -hold`` on synchronizer inputs (Gray pointers and
       levels)
     - clock-domain crossings; the bound is one period of the launching
       clock, so a Gray pointer has one bit in flight
   * - the same on the frame-mark sidecars, the count holding register
       and the count select
     - held data, read only after a synchronized pointer or toggle has
       crossed
   * - ``rst_n``: bounded to 1600 ps, no hold check
     - asynchronous input that reaches only synchronizers and the
       asynchronous resets of ``ck_mux``
   * - m16 and m32: ``set_max_delay`` of one core period and no hold check
       to every scan flop's SI pin
     - SE of every scan flop is the AND of ``scan_en`` and ``scan_mode``,
       both 0 in these modes, so the flop's mux selects D and SI is never
       captured; the kit's scan flop checks SI whatever SE is, and many
       chain hops cross clocks, so the pins keep a bound instead of a
       false path
   * - ``rst_n``: zero input delay on the clock of each synchronizer it
       feeds
     - gives its paths a start clock; the bound above still applies

Floorplan
---------

* Outline 1.4:1, core sized from the first synthesis at 54% utilization of
  cells and macros. With about 10,500 um2 of cells and macros we expect a
  core of about 165 by 118 um.
* Ingress runs west to east in the southern half and egress east to west
  in the northern half.
* West edge: ``cl_rx_*`` on the southern half and ``cl_tx_*`` on the
  northern half. East edge: ``ln_tx_*`` south and ``ln_rx_*`` north.
  North edge: clock pins in the middle, scan pins and ``rst_n`` beside
  them.
* The codeword buffer macros stand upright against the south edge, west
  of the centre, beside the syndrome, trapper and correction logic.
* The ingress FIFO macros stand against the south edge near the east end
  and the egress FIFO macros against the north edge near the east end,
  pin edges facing the logic they serve. The ``clk_odu`` logic takes a
  strip along the east edge between them.
* Macros are flush with the core edge and have a halo for pin access. They
  are placed R0 or MY, never rotated, because their pins are on one edge
  on M4.
* ``ck_mux``, the DFT muxes and the root gate sit under the clock pins,
  and the trunk runs from there to the centre.
* Signals use M1 to M7 (M1 inside the cells, routing on M2 to M7). M8 and
  M9 carry a power mesh fed from block pins on M9, with M5 and M6 straps
  down to the rails and over the macros.

Power
-----

Standby is all ports disabled with the clocks running. Its standard-cell
power must be at most 15% of M32 full load. The root gate stops the core
tree, and only the ``clk_odu`` logic and the ungated branch keep
toggling. Static drop is at most 2.5% per rail, with each macro taken at
1.5 mW.

Verification
------------

The reference model (``tb/``) is behavioural Verilog written from this
document and the interface document apart from the RTL. The self-checking
testbench has the runs below. Each prints ``BENCH PASS`` on success.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - sustained M32 traffic both ways, the first superblock after block
       alignment; prints ``FIGURE superblocks_per_us``
   * - m16_burst
     - bursts up to 11 bits at codeword edges, uncorrectable codewords,
       counts, latency of every word
   * - m16_lock
     - lock from an unknown bit and word offset
   * - mode_change
     - in-service change in mid-traffic, nonzero offset before and zero
       after, resume within 2 us; a change and both restarts with
       ``ln_tx_ready`` held low across them
   * - line_flow
     - per-tag bursts, backpressure on both line buses, queue drop; a read
       of ID whenever the response queue has room and no egress word is
       due, for 20 us in each mode, at the full client rate with no cut
       frame
   * - underrun
     - egress underrun and wander
   * - reset_pin, reset_core, reset_line
     - each reset alone in mid-traffic and an access in the first cycle
       after it; ``LNHOLD`` across a line restart; 40 line restarts in M16
       and 20 in M32 with no frame cut; M32 core restarts with fresh client
       streams, each port's first superblock after alignment checked
   * - standby
     - all ports off, count reads, a port enabled again
   * - config
     - every register, unknown address and opcode, back-to-back requests;
       responses held on ``ln_tx`` across a change or restart, and count
       reads taken just before one
   * - m16_fire
     - 24 calendar moves of one to three slots, each late in a port's
       read-out, with bursts and uncorrectable codewords read across them,
       every block and count checked; changes to M32 with no Fire event
       counted after them

In every run a monitor checks that ``ln_tx`` holds its word while
``ln_tx_ready`` is low. The testbench may not set TRAP_PAR, so ``make
bench-trap48`` runs the M16 runs once more against a copy of the RTL whose
default is 48, where a single calendar move makes a read-out wait (at
40 two moves in a row do). CI runs it after the function checks.

The scan shift, four-state reset, mode-switch, latency, skew, insertion,
SLVT share, utilization and standby power are checked by the project's
own scripts on the final netlist and layout.

Sausalito-XCDR interface
========================

This document gives everything that can be seen at the ports of ``xcdr``
and through its configuration registers. A testbench and a reference model
can be written from it alone. Bit 0 of every bus is the first bit on the
line, and a field written ``[a:b]`` is numbered in that order.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - clock
     - use
   * - west
     - ``cl_rx_data[65:0]``, ``cl_rx_tag[1:0]``, ``cl_rx_valid``
     - in
     - core
     - client receive bus from the client PCS bank
   * - west
     - ``cl_tx_data[65:0]``, ``cl_tx_tag[1:0]``, ``cl_tx_valid``
     - out
     - core
     - client transmit bus to the client PCS bank
   * - east
     - ``ln_tx_data[127:0]``, ``ln_tx_tag[2:0]``, ``ln_tx_sof``, ``ln_tx_valid``
     - out
     - clk_odu
     - ingress line bus to the mapper
   * - east
     - ``ln_tx_ready``
     - in
     - clk_odu
     - mapper accepts the word on ``ln_tx_*``
   * - east
     - ``ln_rx_data[127:0]``, ``ln_rx_tag[2:0]``, ``ln_rx_sof``, ``ln_rx_valid``
     - in
     - clk_odu
     - egress line bus from the mapper
   * - east
     - ``ln_rx_ready[7:0]``
     - out
     - clk_odu
     - one ready bit per line tag
   * - north
     - ``clk_fc16``, ``clk_fc32``
     - in
     -
     - client clocks, 850.0 and 1062.5 MHz, related
   * - north
     - ``clk_odu``
     - in
     -
     - line clock, 625 MHz, asynchronous to the client clocks
   * - north
     - ``scan_clk``
     - in
     -
     - tester clock, 100 MHz, shift only
   * - north
     - ``rst_n``
     - in
     - async
     - block reset, active low
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in[11:0]``
     - in
     - scan_clk
     - scan control and chain inputs
   * - north
     - ``scan_out[11:0]``
     - out
     - scan_clk
     - chain outputs, low while ``scan_mode`` is low

The core clock is ``clk_fc16`` in M16 and ``clk_fc32`` in M32. Every data
port is registered at the edge, with no logic between pin and flop, except
``ln_tx_ready``, which drives the hold enable of the ``ln_tx_*`` output
registers directly.

``rst_n`` must stay low for at least 100 ns with ``clk_fc16``,
``clk_fc32`` and ``clk_odu`` running. During reset the core runs on ``clk_fc16`` so that
every core register sees reset edges, and after it the block changes to
the MODE reset value (M32) by the sequence of a mode change.

Client buses
------------

``cl_tx_tag`` names the port of its slot in every cycle, valid or not.
The ``cl_tx`` calendar phase holds while any port stays enabled. It may
change after ``rst_n``, a mode change or a core restart, or once every
port has been disabled.

M16 calendar
~~~~~~~~~~~~

The core clock is 850 MHz and the calendar has four slots, one per port,
in port order 0, 1, 2, 3. Each slot carries one 66-bit word of the port's
FEC stream (14.025 Gb/s a port) with the port number on the tag. A slot
with ``valid`` low carries nothing and the port's stream does not advance.

On ``cl_rx`` the block takes the calendar phase from ``cl_rx_tag`` of the
first valid word after reset, or after the first port is enabled from
standby. A valid word whose tag differs from the expected slot is a
mismatch. Four mismatches in a row realign the calendar to the tag of the
fourth and increment ``REALIGN``. The three mismatched words before it are
dropped, so a port that was hunting may need one more pass over the bit
offsets. Words of disabled ports are ignored.

On ``cl_tx`` the block drives the slots in port order. An enabled port's
slot is valid from the first word of its first codeword, which follows
the enable or reset by a few slots, and a disabled port's slot has
``valid`` low.

The words of a port carry (2112,2080) FEC codewords back to back. The
codeword boundary may fall at any bit of any word. The block finds it on
ingress (see Codeword lock) and starts codewords at bit 0 of a word on
egress.

M32 calendar
~~~~~~~~~~~~

The core clock is 1062.5 MHz and the calendar has ten slots. Slot ``k``
belongs to port ``k mod 2``, so ports 0 and 1 alternate and ports 2 and 3
are not used. Of a port's five slots in ten, one has ``valid`` low and the
next four carry one 257b block:

.. list-table::
   :header-rows: 1

   * - word
     - block bits
   * - 0
     - 0 to 65
   * - 1
     - 66 to 131
   * - 2
     - 132 to 197
   * - 3
     - 198 to 256 in bits 0 to 58; bits 59 to 65 are zero
       (ignored on ``cl_rx``)

On ``cl_rx`` the first valid word after reset or standby gives the port
parity from its tag. A port aligns at its first invalid slot after that
word and after its own enable, since an invalid slot before the parity is
known cannot be told apart from the other port's, and a block starts in
the word after the port's invalid slot.
The client must send whole blocks: a block cut short, or extra invalid
slots, is outside this interface (the block then delivers error blocks
until the pattern holds again). On
``cl_tx`` port 0's invalid slot is slot 0 and port 1's is slot 1, and a
disabled port has ``valid`` low in all five slots.

257b block
~~~~~~~~~~

Bit 0 is the header. The 256-bit payload (bits 1 to 256) is scrambled on
the client bus.

* Header 1: four data blocks. The payload is the four 64-bit payloads in
  order.
* Header 0: at least one control block. Payload bits 1 to 4 are a mask,
  bit ``1+i`` set when 66b block ``i`` is data. The blocks follow in order.
  A data block takes 64 bits. The first control block takes 60 bits: the
  upper nibble of its block type (type bits 4 to 7) and then its 56 bits
  after the type byte. Every later control block takes 64 bits, type byte
  included.

A header-0 block whose mask is 1111 or whose first type nibble is 0 is
invalid. It decodes to four error blocks.

66b block and codeword
----------------------

66b block
~~~~~~~~~

Bits 0 and 1 are the sync header (01 for data, 10 for control, in line
order), and bits 2 to 65 are the payload D0 to D63. In a control block
D0 to D7 is the block type byte, D0 its least significant bit. The valid
types are 1E, 2D, 33, 4B, 55, 66, 78, 87, 99, AA, B4, CC, D2, E1 and FF
(hex), whose upper nibbles are all different.

Two control blocks are made by the block itself:

* Idle block: type 1E and eight idle control codes (all 56 bits zero).
* Error block: type 1E and eight error control codes (1E hex in each 7-bit
  field).

Each 7-bit control code is sent least significant bit first.

A block with sync header 00 or 11, or a control block with any other type,
is an invalid block.

The payload is scrambled on the client bus with the self-synchronizing
scrambler 1 + x^39 + x^58 of IEEE 802.3 Clause 49.2.6, run over the payload
bits of a port in line order. Sync headers are not scrambled.

FEC codeword (M16)
~~~~~~~~~~~~~~~~~~

A codeword is 2112 bits, exactly 32 words. Its bits ``c[0]`` to ``c[2111]``
in line order are 32 transcoded 65b blocks (bits ``65j`` to ``65j+64`` for
block ``j``) followed by 32 parity bits, as in IEEE 802.3 Clause 74.

* A 65b block is the transcode bit T followed by the 64 payload bits, with
  T = SH1 xor D8 (SH1 is sync header bit 1). The receiver restores SH1 =
  T xor D8 and SH0 = not SH1.
* The polynomial of the codeword is ``c(x) = sum c[k] x^(2111-k)``, so the
  first bit has the highest degree. The parity makes ``c(x)`` a multiple
  of g(x) = x^32 + x^23 + x^21 + x^11 + x^2 + 1.
* The codeword on the bus is ``c`` xor PN-2112. PN-2112 comes from
  r(x) = 1 + x^39 + x^58 and restarts at bit 0 of every codeword. With a
  58-bit state ``s``, PN bit ``n`` is ``s[38] xor s[57]``, after which
  ``s`` shifts left by one and takes that bit into ``s[0]``. At bit 0 of a
  codeword ``s`` holds the seed of IEEE 802.3 Clause 74.7.4.4.1, ``s[57]``
  = 1 and each lower bit the inverse of the one above (2AA_AAAA_AAAA_AAAA
  hex).

The block corrects one burst of up to 11 bits in a codeword. A codeword
with a nonzero syndrome and no such burst is uncorrectable, and its 32
blocks are delivered as error blocks.

Codeword lock
~~~~~~~~~~~~~

A port's codeword lock is found by bit slip and a sliding syndrome over
the raw words, which is compared with the constant syndrome of PN-2112.

* Hunt: the block stays 63 port words at each bit offset (0 to 65) and
  tests a new word boundary with each word once the window holds 32 words
  of that offset. A match makes a candidate.
* Confirm: the candidate boundary must match again at the next three
  codewords. A miss returns to the hunt at the next word.
* Lock: four matches in a row give lock. Eight uncorrectable codewords in
  a row drop it, and the hunt restarts at the next bit offset.
* After a mode change into M16, a core restart or a port enable, the hunt
  starts at offset 0 and tries the held offset next, then the offsets 1,
  2, 3 and on, so a held offset above 1 comes again in its turn. The held offset is that of the port's last lock. ``rst_n`` clears
  it to 0 and the hunt starts at offset 0. An offset of 0 or 1 is not
  tried twice.

A full hunt is 66 x 63 words, about 20 us. A client at codeword alignment
locks within about 0.8 us.

The descrambler history of a port is unknown after lock or alignment, so
the first 66b block (M16) or 257b block (M32) delivered after it is an
error block.

Line buses
----------

A word moves on the rising edge of ``clk_odu`` where valid and ready are
both high. On ``ln_tx`` the block holds data, tag and sof while
``ln_tx_valid`` is high and ``ln_tx_ready`` is low. On ``ln_rx`` a word is
taken when ``ln_rx_valid`` and ``ln_rx_ready[ln_rx_tag]`` are high in the
same cycle.

.. list-table::
   :header-rows: 1

   * - tag
     - use
   * - 0 to 3
     - line frames of port 0 to 3
   * - 4 to 6
     - unused: taken and dropped on ``ln_rx`` (counted in ``LNDROP``)
   * - 7
     - configuration requests (``ln_rx``) and responses (``ln_tx``)

Line frame
~~~~~~~~~~

A line frame is 16 superblocks of one port in 65 words (8,208 bits and 112
pad bits). Superblock ``k`` takes frame bits ``513k`` to ``513k+512``, and
frame bit ``b`` is bit ``b mod 128`` of word ``b div 128``. Word 64 holds
bits 8192 to 8207 in its bits 0 to 15, and zeros above. ``sof`` is set on
word 0 only. Words of different tags may interleave freely.

On ``ln_rx`` each port's words are taken from a word with ``sof`` on,
after reset, a mode change, a restart or a port enable. Earlier words of
that port are dropped and counted. From then on a frame's first word is
due after the 65 words of the frame before it. A ``sof`` on any other word
realigns the port to that word. A due first word without ``sof`` drops the
alignment, and the port's words up to the next ``sof``, which realigns
it, are discarded without a count. After a realignment play-out starts
again once 16 words of the port wait unread in its queue behind the
``sof``, at once if they already do when the ``sof`` is read, and it keeps
its calendar phase. The superblocks due meanwhile are idle blocks counted
in ``UNDERRUN``.

513b superblock
~~~~~~~~~~~~~~~

A superblock carries eight 66b blocks of one port, in M32 the 66b blocks
of two 257b blocks, paired in order from the first 257b block delivered
after alignment. Invalid blocks are replaced by error blocks before
coding.

* Bit 0 is the flag F, 1 when all eight blocks are data. Bits
  ``1+64i`` to ``64+64i`` then hold the payload of block ``i``.
* With F = 0 the control blocks come first, in their order, and then the
  data blocks, in their order, 64 bits each. A data block keeps its
  payload. A control block's type byte is replaced by a byte that holds FC
  in bit 0 (1 when another control block follows), the block's position
  0 to 7 in bits 1 to 3 (bit 1 least significant) and the upper nibble of
  its type in bits 4 to 7. Its 56 bits D8 to D63 follow.

A superblock on ``ln_rx`` that breaks these rules (F = 0 with a type
nibble of 0, positions out of order, or a control chain past eight blocks)
gives eight blocks of undefined content on ``cl_tx``. The superblocks after
it are not affected.

Queues and flow control
~~~~~~~~~~~~~~~~~~~~~~~

Each direction has one 32-word queue per port. ``ln_rx_ready[t]`` (t = 0
to 3) is high while queue ``t`` has room for every word that can still
arrive before the mapper sees the bit fall, so the mapper may send on a
high bit without losing a word. A held bit of one tag never stalls
another. ``ln_rx_ready[7]`` follows the room in the response queue (four
words). ``ln_rx_ready[6:4]`` and the bits of disabled ports are high, and
their words are dropped. The ready bits and ``ln_tx_valid`` fall at the
third ``clk_odu`` edge after ``rst_n`` falls. The ready bits stay low while
``rst_n`` is low, during a mode change or restart, and until the core has
left reset.

``ln_tx`` serves the non-empty port queues in turn, one word each, and
sends a configuration response only in a cycle in which no port queue has
a word, so requests never slow the ports. Responses therefore need the
mapper to be ready for more than the ports' share of the cycles (see Rate
and wander). A disabled port sends nothing. The last word of a frame's
superblock also carries the start of the next one, so while a port has
lost lock its open frame waits on ``ln_tx`` and continues with the
superblocks after relock. When an ingress queue has no room for the next
superblock, the rest of that frame is dropped and counted in ``FRDROP``,
and the port restarts at the next frame. The mapper may then see a frame
shorter than 65 words.

Rate and wander
~~~~~~~~~~~~~~~

Ingress frames leave at the client rate, 54.5 Gb/s for the block, and the
line bus gives 80 Gb/s, so the ports need 221 of every 320 ``clk_odu``
cycles (69.06%). The mapper must hold ``ln_tx_ready`` high in at least 166
of every 240 consecutive cycles, and no run of low cycles may be longer
than 74. Configuration responses take the ready cycles that the ports
leave.

On egress the mapper delivers each port's superblocks at that port's
client rate (one superblock per 32 core cycles a port in M16, one per 20
in M32) and adapts the far end's rate before the line bus. After reset, a
mode change, a restart or a port enable the port's queue is empty, and
play-out starts once 16 words wait unread in it behind the port's first
frame mark. At the client rate the port has read the five words of its
first superblock by then, so play-out starts with the transfer of the
port's 21st word after the mark. Against a schedule at the client rate
that passes through that transfer, the queue absorbs 11 words early and 15
late in M16, and 8 early and 14 late in M32. These figures hold at every
phase of ``clk_odu`` against the core clock and the calendar, whatever the
other ports send, and with one more cycle at either synchronizer of the
queue (specification, Egress wander). A word sent earlier can find its
ready bit low, and one sent later can cause an underrun. Against a
schedule through the transfer of the port's 16th word instead, a 21st
word taken d words after its time on it leaves d words fewer early and d
more late. A superblock that is not complete when it is due is replaced
by eight idle blocks and counted in ``UNDERRUN``. The late superblock is
played at the next due slot once it is complete, so each underrun moves
play-out one superblock later. Until play-out first starts, an enabled
port sends idle blocks, which are not counted in ``UNDERRUN``.

A realignment (Line frame) keeps play-out in its calendar phase, and
whether 16 words already wait behind the new ``sof`` depends on the words
of the old frame ahead of it, so the new frame's words have no fixed
relation to play-out. The start and the figures above hold only from the
first frame mark after reset, a mode change, a restart or a port enable.
After a realignment no figures are given until the next of these.

A full queue holds its ready bit low, and each ``clk_odu`` cycle in which
a port word waits on a low ready bit is counted in ``LNHOLD``. The cycles
in which a change or restart holds the line side in reset (steps 2 to 4 in
Mode change and restarts) are not counted; those of the hold before and
after the resets are.

Configuration
-------------

A request is one word with tag 7 on ``ln_rx`` (``sof`` is ignored). The
response is one word with tag 7 and ``sof`` set on ``ln_tx``. Requests are
answered in order.

.. list-table::
   :header-rows: 1

   * - bits
     - request
     - response
   * - [7:0]
     - opcode: 01 read, 02 write
     - 81 read response, 82 write response, 80 unknown opcode
   * - [15:8]
     - sequence number
     - sequence number of the request
   * - [31:16]
     - register address
     - register address of the request
   * - [63:32]
     - write data
     - read data; for a write, the register value after it
   * - [71:64]
     - zero
     - status: 0 done, 1 unknown address, 2 read-only register
   * - [127:72]
     - zero
     - zero

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0000
     - ID
     - RO
     - 58434452
     - block identifier
   * - 0001
     - MODE
     - RW
     - 00000001
     - [0] target mode (1 M32, 0 M16); [7:4] port enables
   * - 0002
     - CTRL
     - WO
     - 0
     - [0] core restart, [1] line restart; reads as 0
   * - 0003
     - STATUS
     - RO
     - 00000001
     - [0] active mode; [1] change in progress; [7:4] port lock
   * - 0010 to 0013
     - CORR0 to CORR3
     - RC
     - 0
     - corrected codewords of port 0 to 3
   * - 0014 to 0017
     - UNC0 to UNC3
     - RC
     - 0
     - uncorrectable codewords
   * - 0018 to 001B
     - UNDERRUN0 to UNDERRUN3
     - RC
     - 0
     - egress superblocks replaced by idle blocks
   * - 001C to 001F
     - FRDROP0 to FRDROP3
     - RC
     - 0
     - ingress frames cut on a full queue
   * - 0020
     - REALIGN
     - RC
     - 0
     - ingress calendar realignments
   * - 0021
     - LNDROP
     - RC
     - 0
     - ``ln_rx`` words dropped (tags 4 to 6, disabled ports, before
       ``sof``)
   * - 0022
     - LNHOLD
     - RC
     - 0
     - ``clk_odu`` cycles with a port word held by a low ready bit

Addresses and values are hexadecimal. Other addresses answer status 1
with data 0. An unknown opcode answers opcode 80 with status 0 and data 0.
A write to ID, STATUS or a count answers status 2 and changes nothing (ID
and STATUS return their value, a count returns 0). MODE keeps bits 0 and
7 to 4, and its other bits read 0. In M32 the enables of ports 2 and 3 are
ignored.

* Port lock is codeword lock in M16. In M32 it is block alignment of ports
  0 and 1, and bits 6 and 7 are zero. A disabled port reads 0.
* A CTRL write with both bits set runs one core restart.
* MODE bit 0 names the mode to run. Writing a new mode starts a mode
  change. Writing only new port enables starts no change.
* An RC count returns the events since the previous read of that same
  count and restarts from zero. Other counts are not touched. An event in
  the cycle of the copy is the first event of the new count. A count
  saturates at FFFFFFFF.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* While a mode change or restart runs every ready bit is low, so requests
  wait on ``ln_rx``. A MODE or CTRL write taken just before the hold
  begins is answered, the register takes the value, and the next change
  or restart starts as soon as the current one ends.
* A MODE write that changes the mode and also sets port enables applies
  the enables after the change.
* A count read and an event in the same cycle: the event is counted in the
  new count.
* A port disabled and enabled again within 64 ``clk_odu`` cycles: the
  enable takes effect 64 cycles after the disable, so both domains have
  flushed the port.
* Port words go onto ``ln_tx`` ahead of responses, so the order between
  tags is free. Within one tag the order is kept.

Mode change and restarts
------------------------

A mode change, a core restart and a line restart run the same sequence in
``clk_odu``. All ``ln_rx_ready`` bits are low while it runs. ``ln_tx``
reads no port queue during the sequence and keeps sending configuration
responses. Its resets leave ``ln_tx`` alone, so a word waiting on
``ln_tx`` stays there until the mapper takes it, and the port words that
``ln_tx`` read before the sequence (at most three with that word) follow in
order once ``ln_tx_ready`` allows, during or after the sequence. A port
that the change disables drops those of its words that are not yet on the
bus.

1. Hold the line interface and wait 8 cycles for words in flight.
2. Reset the line side of both queues and, except for a line restart, the
   core datapath.
3. Mode change only: switch the clock mux and wait until it reports the
   new clock. Leaving M16, the mux moves only after the core has reported
   its reset and the Fire gate has closed.
4. Hold the resets for at least 8 ``clk_odu`` cycles (more than four core
   cycles) and release them.
5. When the core's release has come back through a synchronizer, release
   the line interface.

STATUS bit 1 is set from step 1 until step 5 ends. Counted from the
``clk_odu`` edge that takes the MODE or CTRL write on ``ln_rx`` to the edge
at which the ready bits rise, a change to M16 takes 30 to 31 cycles, a
change to M32 42 to 44 and a restart 24 to 25. The ready bits fall at the
fourth edge after the write.

.. list-table::
   :header-rows: 1

   * - event
     - clears
     - keeps
   * - ``rst_n``
     - everything, both domains
     - nothing
   * - mode change, core restart
     - core datapath, both queues, ``ln_rx`` state
     - registers, counts, kept bit offsets, ``ln_tx`` state
   * - line restart
     - both queues, ``ig_gear``, ``eg_ungear`` and egress play-out,
       ``ln_rx`` state
     - lock and decoder state, registers, counts, ``ln_tx`` state
   * - port disable
     - that port's state and queues in both domains
     - other ports, the port's held bit offset

No port takes a word while the logic behind it is in reset. After any
reset the block takes the calendar phase from the stream again and each
M16 port hunts for lock.

Standby
-------

With every port disabled and the clocks running, the root clock gate
stops the core clock tree. Configuration reads, count reads, port enables
and mode changes still work, because the gate opens for them and the core
keeps a small ungated branch for the handshakes.

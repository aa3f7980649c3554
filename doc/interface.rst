Interface
=========

This describes what you see at the ports of ``cr_top`` and ``cr_slice`` and in the ring
registers. Formats and the pipeline are in the block specification. ``PHASE_W`` (W) is 8.

cr_top ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low, at least 16 clk cycles
   * - ``eq_data``
     - in
     - 1024
     - clk
     - lane l in bits 16l+15 to 16l, I in the upper byte, signed
   * - ``eq_valid``
     - in
     - 1
     - clk
     - the word on ``eq_data`` is valid; low marks a bubble
   * - ``dm_data``
     - out
     - 1024
     - clk
     - derotated, sliced symbols in the layout of ``eq_data``, 21 cycles after the word's
       arrival; zero whenever ``dm_valid`` is low
   * - ``dm_valid``
     - out
     - 1
     - clk
     - ``eq_valid`` of the word on ``dm_data``
   * - ``dm_slip``
     - out
     - 1
     - clk
     - a cycle slip may have happened in the word on ``dm_data``; low when ``dm_valid`` is low
   * - ``fexp_freq``
     - out
     - 16
     - clk
     - frequency estimate f, signed, 2^-16 turn per symbol, for the other polarization's block
   * - ``fexp_valid``
     - out
     - 1
     - clk
     - high while the frequency loop is running
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low, at least 4 ring_clk cycles
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk, ring_clk
     - scan chains; chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

cr_slice ports
--------------

Every port of a copy is registered inside it. ``rst_n`` of a copy is synchronous and comes
from the top's reset distribution.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - stage
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - clock and synchronous reset
   * - ``in_data``, ``in_valid``
     - in
     - 128, 1
     - 1
     - the copy's eight lanes of ``eq_data`` and ``eq_valid``
   * - ``out_data``
     - out
     - 128
     - 21
     - the copy's eight lanes of ``dm_data``
   * - ``west_theta``, ``east_theta``
     - in, out
     - 6, 6
     - 5, 4
     - θq of the lane before lane 0, and of lane 7
   * - ``west_s1_x``, ``west_s1_y``, ``west_valid``
     - in
     - 11, 11, 1
     - 7
     - block sum of block p-1 and the valid of its word
   * - ``west_s2_x``, ``west_s2_y``
     - in
     - 11, 11
     - 8
     - block sum of block p-2
   * - ``east_s1_x``, ``east_s1_y``, ``east_valid``
     - out
     - 11, 11, 1
     - 6
     - own block sum and the word's valid
   * - ``east_s2_x``, ``east_s2_y``
     - out
     - 11, 11
     - 7
     - block sum of block p-1, forwarded from the west input register
   * - ``est_fsum``
     - out
     - 10
     - 6
     - sum of the eight Δ
   * - ``est_phase``, ``est_valid``
     - out
     - 8, 1
     - 13
     - raw block phase α of block p-1 (block 7 of the previous word in copy 0), valid of
       that block's word
   * - ``cor_nco_phase``, ``cor_nco_freq``
     - in
     - 16, 16
     - 3
     - base phase ψ + 8p·f_n and f_n
   * - ``cor_block_phase``
     - in
     - 10
     - 17
     - unwrapped block phase Φ of block p
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     -
     - scan; ``scan_out`` is driven once the chains are stitched

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk`` through the DSP. A frame is exactly six
bytes with ``ring_in_valid`` high in six consecutive cycles, and valid is low for at least one
cycle between frames.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - bit 7: 1 for a write, 0 for a read; bits 6 to 0: register address
   * - 2 to 5
     - data, most significant byte first

A node passes every byte on two ring_clk cycles later, and decrements the hop count of every
frame that it passes on, modulo 256. The node that receives a frame with a hop count of zero
takes it. It answers a read by replacing the four data bytes with the register's value, and
performs a write once the frame has ended after exactly six bytes. The taken frame leaves with
a hop count of 255, which no later node in a ring of fewer than 255 nodes brings back to zero,
so each frame is taken exactly once and both blocks of a DSP can be the same netlist.

A frame of any other length is passed on with its hop count decremented, but no node writes
from it. A read replaces the data bytes as they pass, before the frame's length is known, so
a short or long read frame addressed to the node leaves with some of its bytes replaced.
``ring_out_data`` is zero while ``ring_out_valid`` is low. After its own reset a node passes nothing on and acts on nothing until it has seen
``ring_in_valid`` low, so the rest of a frame that its reset cut is dropped. A frame whose
first byte arrives in the node's first cycle out of reset is dropped for the same reason. While a node is
in reset ``ring_out_valid`` is low, so a frame that the reset cut leaves the node short and
is ignored further on.

Registers
~~~~~~~~~

Registers are 32 bits. Unused bits read as zero and ignore writes. Addresses that are not
listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x43520001
     - block identifier
   * - 0x01
     - ``CTRL``
     - read, write
     - 0x00000001
     - bit 0 ``ENABLE``: the frequency loop runs; bit 1 ``SLIP_CLEAR``: writing 1 clears
       ``SLIP_COUNT``, reads as 0
   * - 0x02
     - ``GAIN``
     - read, write
     - 0x00000004
     - bits 3 to 0: loop gain shift
   * - 0x03
     - ``INIT_FREQ``
     - read, write
     - 0x00000000
     - bits 15 to 0: initial frequency, signed, 2^-16 turn per symbol
   * - 0x04
     - ``SLIP_THR``
     - read, write
     - 0x00000400
     - bits 15 to 0: slip threshold, 2^-16 turn
   * - 0x05
     - ``FREQ``
     - read
     - 0x00000000
     - bits 15 to 0: frequency estimate f, sign-extended to 32 bits
   * - 0x06
     - ``SLIP_COUNT``
     - read
     - 0x00000000
     - bits 15 to 0: number of words with ``dm_slip``, saturating at 0xFFFF

While ``ENABLE`` is 0 the loop is held at ``INIT_FREQ``, and a write to ``INIT_FREQ`` takes
effect as soon as it reaches the clk domain. When ``ENABLE`` goes to 1 the loop starts from ``INIT_FREQ``. To start the
loop from a new initial frequency, write ``ENABLE`` to 0, write ``INIT_FREQ``, then write
``ENABLE`` to 1.

Crossings
~~~~~~~~~

The configuration registers (``CTRL``, ``GAIN``, ``INIT_FREQ``, ``SLIP_THR``) live in the
ring_clk domain, and the clk domain uses copies of them. The ring side flips an update toggle
one ring cycle after every committed write and in its first cycle out of reset. The clk side
synchronizes the toggle and, when it changes, loads its copies from the held ring registers.
A write of 1 to ``SLIP_CLEAR`` sets a clear request that is held with the next update, so the
clk side clears the count once, and no reset repeats the clear. A reset of the clk domain
sets the count to 0. A clear whose update arrives while the clk domain is in reset adds
nothing to that reset. The clk copies reset to the ring registers' reset values.

Status crosses the other way by a four-phase request and acknowledge. The ring side requests
a snapshot, the clk side captures f, the slip count and a reload flag, and acknowledges, and
the ring side takes the snapshot and starts again. The captured values stay unchanged from
capture until the ring side takes them or drops its request, also while the clk domain is in
reset. After its reset the clk side answers a request only once it has seen the request low,
and the ring side takes a snapshot only once its request has been high for three ring edges,
so every take follows the acknowledge of its own capture. ``FREQ`` and ``SLIP_COUNT`` read the last snapshot, which is at most 9 ring_clk
cycles old at the ring edge that samples byte 2 of the read. The reload flag is set by a
reset of the clk domain and cleared when the clk side next loads its copies. When the ring side sees it set in
a snapshot, it flips the update toggle, so the clk copies are reloaded after a reset of the
clk domain alone.

Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - buffer write and read in one cycle
     - they never address one row: the read row is ten rows behind the write row
   * - a frame taken by this node while another frame follows
     - frames are handled one at a time in ring order; a write commits one cycle after its
       last byte, so a read in the next frame returns the written value
   * - a frame addressed to another node
     - passed on with its hop count decremented, registers untouched
   * - a ring write while the clk domain is in reset
     - the ring register takes it; the clk copy is loaded by the reload that follows the
       clk domain's reset
   * - a ring read of ``FREQ`` or ``SLIP_COUNT`` while the clk domain is in reset
     - the ring side sees the clk domain's reset through a synchronizer, drops any pending
       request and reads 0, the reset values
   * - a ring frame while the ring domain is in reset
     - nothing is passed on or taken; the part of a frame that arrives after the reset ends is
       dropped
   * - a snapshot request when the ring domain is reset
     - the request is dropped, and the clk side's acknowledge returns to 0
   * - ``rst_n`` alone
     - clk logic, the clk copies and the status side restart; the ring registers keep their
       values and are reloaded into the copies; the loop is held for 256 cycles and then
       starts from ``INIT_FREQ``
   * - ``ring_rst_n`` alone
     - ring registers return to their reset values, and the toggle flip in the first cycle
       out of reset loads them into the clk copies; the data path keeps running

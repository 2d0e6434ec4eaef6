==========================
Willet-FEC Interface
==========================

.. sectnum::

Design
======

``willet_fec`` decodes the super-FEC of ITU-T G.975.1 Appendix I.5 for one
OTU3 receive port. A block is one product matrix of 510 rows by 512 bits
(two OTU3 frames, 261,120 bits). The design takes blocks as 64-bit words on
a valid/ready stream, can invert bits on the way in for test, corrects each
block with the extended Hamming product code and the twelve RS(1901,1855)
codewords it contains, and returns every block in full on a second
valid/ready stream with a flag on each word that still holds bits of a
failed RS codeword. Counters and settings are reached over a four-phase
register port on a clock of its own.

The stream side runs on ``clk`` (900 MHz). The register port runs on
``reg_clk`` (100 MHz), asynchronous to ``clk``. Every register and counter
lives in the ``clk`` domain. This document gives everything seen at the pins.
The codes themselves are defined in the Willet-FEC Specification, section 3.

Ports
=====

Table 1 lists every port. Inputs on ``clk`` and ``reg_clk`` are sampled on
the rising edge of their clock.

.. list-table:: Table 1. Ports
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - Input word
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Input word offered
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - Offered word is word 0 of a block (qualified by ``in_valid``)
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - Block takes the offered word
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - Output word
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Output word offered
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - Offered word is word 0 of an output block
   * - ``out_uncorrectable``
     - out
     - 1
     - ``clk``
     - Offered word holds at least one bit of a failed RS codeword
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - Receiver takes the offered word
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``. It may stop
       while no access is in flight.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_enable``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Stream input
============

Transfer
--------

A word moves at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` does not depend combinationally on
``in_valid``, ``in_start`` or ``in_data``, and it may be low in any cycle.
The source may change ``in_data`` and ``in_start``, or lower ``in_valid``,
before the word moves. The block samples them only at a transfer.

Word layout
-----------

A block is sent row 0 first, eight words a row, 4,080 words in all. Word
``8r + w`` of a block carries row ``r``, columns ``64w`` to ``64w + 63``, and
bit ``b`` of ``in_data`` is matrix bit (``r``, ``64w + b``). Table 2 shows where
the parts of the matrix fall.

.. list-table:: Table 2. Regions of the block matrix
   :header-rows: 1
   :widths: 30 30 40

   * - Rows
     - Columns
     - Content
   * - 0 to 499
     - 0 to 501
     - RS information area (251,000 bits)
   * - 0 to 499
     - 502 to 511
     - Row parity of the product code
   * - 500 to 509
     - 0 to 511
     - Column parity of the product code
   * - 499
     - 434 to 501
     - The 68 pad bits at the end of the information area, sent as zero

Information bit ``n = 502r + c`` (row ``r`` up to 499, column ``c`` up to 501)
belongs to RS codeword ``k = n / 20,911`` (integer division) when
``n < 250,932``. The pad bits belong to no codeword.

Block framing
-------------

The block keeps a word count. After reset it waits for a block start. Table
3 gives the outcome of each accepted word by the state of the count and the
value of ``in_start``. A word with ``in_valid`` low is not a transfer, and its
``in_start`` is ignored.

.. list-table:: Table 3. Framing of accepted words
   :header-rows: 1
   :widths: 25 12 63

   * - State
     - ``in_start``
     - Outcome
   * - Waiting for a start
     - 1
     - The word is word 0 of a new block.
   * - Waiting for a start
     - 0
     - The word is dropped. STATUS.start_missing is set. The injector does
       not advance.
   * - Inside a block, words 1 to 4,079
     - 0
     - The word is the next word of the block. After word 4,079 the block is
       complete and the count waits for a start.
   * - Inside a block, words 1 to 4,079
     - 1
     - Early start. The partial block is abandoned and nothing of it is ever
       output. STATUS.start_early is set. The word is word 0 of a new block.

A late start is therefore a complete block followed by dropped words up to
the next word with ``in_start`` set. Words of an abandoned block are injected
and counted in INJECTED_BITS like any others. No other counter sees them.

Stream output
=============

Transfer
--------

A word moves at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` does not depend combinationally on
``out_ready``. Once ``out_valid`` is high, it stays high and ``out_data``,
``out_start`` and ``out_uncorrectable`` stay constant until the word moves,
unless the core is reset. Gaps between words are allowed anywhere, including
inside a block.

Content
-------

Every complete input block is output in full, 4,080 words, in block order and
in the input layout of section 3.2. ``out_start`` is high on word 0 of each
block and low on all others. The information area carries the inner
decoder's result with the RS corrections applied. All other bits (row and
column parity, pad bits) carry the inner decoder's result without further
change, so the pad bits are not forced to zero.

A failed RS codeword is output as the inner decoder left it.
``out_uncorrectable`` is high on a word exactly when at least one of its bits
is an information bit of a failed codeword. Words in rows 500 to 509, word 7
of row 499 (pad bits and row parity only) and words without a bit of a failed codeword
always have it low. A word that holds bits of two codewords is flagged when
either of them failed.

Rate and latency
----------------

With ``in_valid`` and ``out_ready`` held high, output blocks start at most
5,440 ``clk`` cycles apart on average, and every block gets the full three
iterations. With ``out_ready`` held high, the last word of a block leaves
within 16,320 cycles (three block periods) of that block's last input word,
whether or not another block follows. Every count of a block (section 7) has
been added by the time BLOCKS counts that block.

Error injector
==============

The injector inverts bits of accepted words before they are stored. It acts
on every word that becomes part of a block (Table 3) and on no dropped word.

LFSR
----

The injector holds a 32-bit Galois LFSR for the polynomial
``x^32 + x^22 + x^2 + x + 1``, shifting right. One step is::

    if state[0] == 1: state = (state >> 1) ^ 0x80200003
    else:             state = state >> 1

The LFSR steps once for every accepted block word while CONTROL.inject_mode
is not 0 (modes 1, 2 and 3). It does not step in mode 0. The random and
burst decisions for a word use the state after its step. A write to
INJECT_SEED loads the LFSR with the written value, or with 1 when the value
is 0. Reset loads 1.

Successive states are shifts of one another, so an event in one word makes
an event in the next word likely. Random mode therefore inverts bits in runs
of neighbouring words of one row rather than independently.

Random mode
-----------

In mode 1, after the step for a word, the word's bit ``state[21:16]`` is
inverted if ``state[15:0] < T``, where ``T`` is INJECT_RATE[15:0]. A word
gets at most one inverted bit, and ``T = 0`` inverts nothing.

Burst mode
----------

In mode 2 a burst is a run of ``B = INJECT_RATE[21:16] + 1`` consecutive
stream bits (1 to 64). Stream order is bit 0 to bit 63 of a word, then the
next accepted block word. After the step for a word, a new burst starts at
bit ``state[21:16]`` of that word if ``state[15:0] < T`` and no burst is
running. A burst is running at a word when bits of an earlier burst remain
to be inverted in that word or later ones. Bits that do not fit in the word
carry into the following block words, across row and block boundaries.

A word accepted while the mode is not 2 ends a running burst, and its
remaining bits are never inverted. A write to INJECT_SEED does not end it.
A running burst keeps the length B with which it started. Mode 3 steps the
LFSR and inverts nothing.

Register timing
---------------

A write to CONTROL, INJECT_SEED or INJECT_RATE that the core performs in
``clk`` cycle ``t`` applies to words accepted in cycle ``t + 1`` and later.
A word accepted in cycle ``t`` or earlier uses the old settings and the old
LFSR state, and a seed loaded in cycle ``t`` replaces the step of any word
accepted in cycle ``t``. Because the cycle ``t`` is set by the crossing, a
testbench that predicts injected bits exactly writes the injector registers
while no word is accepted.

Register port
=============

Handshake
---------

The port uses a four-phase level handshake on ``reg_clk``. Table 4 gives the
phases of one access.

.. list-table:: Table 4. Phases of a register access
   :header-rows: 1
   :widths: 8 40 52

   * - Phase
     - Host
     - Block
   * - 1
     - Raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
       stable. Holds them until ``reg_ack`` is high.
     - Performs the access exactly once in the ``clk`` domain.
   * - 2
     - Waits.
     - Raises ``reg_ack``. After a read, ``reg_rdata`` holds the read value
       from the cycle ``reg_ack`` rises until it falls.
   * - 3
     - Lowers ``reg_req``.
     - Keeps ``reg_ack`` high until the lowered request has reached the core.
   * - 4
     - Waits for ``reg_ack`` low, then may raise ``reg_req`` again from the
       next cycle.
     - Lowers ``reg_ack``.

``reg_ack`` rises only while a request is raised. While the core is out of
reset, ``reg_ack`` rises within 8 ``reg_clk`` cycles of the first edge at
which ``reg_req`` is sampled high (3 or 4 cycles normally), and falls within
8 cycles of the first edge at which ``reg_req`` is sampled low. After a
write, ``reg_rdata`` is not specified.

The block registers ``reg_write``, ``reg_addr`` and ``reg_wdata`` at the
edge at which it takes the request, and holds that copy through both resets.
The request level crosses to ``clk`` through a two-flop synchronizer, the
core performs the access in the cycle that level rises, and an acknowledge
level returns through a second synchronizer. A new request is taken only
after the acknowledge of the previous one has returned low, so a late
acknowledge is never mistaken for a new one.

Register map
------------

Table 5 gives the map. Addresses are word addresses. Unlisted addresses read
0 and ignore writes, and bits not listed read 0 and ignore writes.

.. list-table:: Table 5. Register map
   :header-rows: 1
   :widths: 8 24 18 14 36

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x57464543
     - Constant ("WFEC")
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - [1:0] inject_mode
   * - 0x02
     - INJECT_SEED
     - RW
     - 0x00000001
     - [31:0] seed, reads the last written value
   * - 0x03
     - INJECT_RATE
     - RW
     - 0x00000000
     - [15:0] threshold T, [21:16] burst length minus 1
   * - 0x04
     - STATUS
     - RO, write 1 to clear
     - 0x00000000
     - [0] start_missing, [1] start_early
   * - 0x05
     - DELAY_LINE_PEAK
     - RO, write restarts
     - 0x00000000
     - [7:0] highest delay-line occupancy in rows
   * - 0x08
     - CORRECTED_BITS
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x09
     - CORRECTED_SYMBOLS
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x0A
     - ERASURES
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x0B
     - FAILED_CODEWORDS
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x0C
     - ERRORS_ONLY_CODEWORDS
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x0D
     - BLOCKS
     - RO, write clears
     - 0x00000000
     - Counter
   * - 0x0E
     - INJECTED_BITS
     - RO, write clears
     - 0x00000000
     - Counter

The fields of CONTROL and STATUS are given in Table 6.

.. list-table:: Table 6. Register fields
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Meaning
   * - CONTROL.inject_mode
     - [1:0]
     - 0 off, 1 random, 2 burst, 3 off with the LFSR stepping
   * - STATUS.start_missing
     - [0]
     - Sticky. Set when a word is dropped while waiting for a start.
   * - STATUS.start_early
     - [1]
     - Sticky. Set when a start arrives inside a block.

A write of any value to a counter clears it. A write to STATUS clears the
bits written as 1. DELAY_LINE_PEAK holds the highest number of rows held in
the delay line (0 to 128) since reset. A write of any value restarts it from
the occupancy of that cycle. A write to ID is ignored. INJECT_SEED reads back exactly
the value written, 0 included, even though 0 loads the LFSR with 1.

Counters
========

Every counter is 32 bits, starts at 0 after reset, and saturates at
0xFFFFFFFF. Table 7 defines each counter and the event that adds to it.

.. list-table:: Table 7. Counters
   :header-rows: 1
   :widths: 26 38 36

   * - Counter
     - Adds
     - When
   * - CORRECTED_BITS
     - 1 for every bit the inner decoder inverts, row and column decodes of
       every pass, the column decode of the closing pass included, in every
       region of the matrix
     - While the block iterates
   * - CORRECTED_SYMBOLS
     - The number of nonzero error values applied to a codeword that did not
       fail
     - When that codeword's verdict is reached
   * - ERASURES
     - The number of marked symbols ``f`` of a codeword with at most 46
       marks, whether it then fails or not
     - When that codeword enters the key-equation solver
   * - FAILED_CODEWORDS
     - 1 for every failed codeword
     - When that codeword's verdict is reached
   * - ERRORS_ONLY_CODEWORDS
     - 1 for every codeword with more than 46 marks, which is decoded for
       errors alone and adds nothing to ERASURES
     - When that codeword enters the key-equation solver
   * - BLOCKS
     - 1 for every block
     - When word 4,079 of that block moves on ``out_data``
   * - INJECTED_BITS
     - 1 for every bit the injector inverts, words of abandoned blocks
       included
     - When the word is accepted

BLOCKS, INJECTED_BITS and the STATUS bits change at most four ``clk``
cycles after the events of Tables 6 and 7.

An erased symbol whose error value is zero adds to ERASURES only. A failed
codeword adds nothing to CORRECTED_SYMBOLS.

Concurrent requests
===================

Table 8 gives the outcome wherever two requests meet on one register,
counter or stream resource in the same ``clk`` cycle, or where a request
arrives while the resource is busy. "Cycle" means the ``clk`` cycle in which
the core performs the register access.

.. list-table:: Table 8. Outcome of concurrent requests
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - Counter read in a cycle in which the counter increments
     - The read returns the value before that increment.
   * - Counter clear in a cycle in which the counter increments
     - The counter equals that cycle's increment afterwards.
   * - Counter clear while a block is in flight
     - The counter then holds only the events after the clear. A block's
       counts can be split across the clear.
   * - STATUS write of 1 in a cycle in which the same bit is set by an event
     - The bit stays set.
   * - CONTROL, INJECT_SEED or INJECT_RATE write while a block streams in
     - Applies from the next accepted word, as in section 5.4. The rest of
       the block is injected with the new settings.
   * - INJECT_SEED write while a burst runs
     - The LFSR is loaded. The burst runs to its end.
   * - CONTROL write that leaves mode 2 while a burst runs
     - The burst ends at the next accepted word.
   * - Register access of any kind while blocks stream
     - No effect on the stream. The stream never waits for the register port.
   * - ``in_start`` early, late or missing
     - As Table 3. Output blocks and counters follow only the complete
       blocks.
   * - ``in_start`` on the word after a complete block while the block memory
       is full
     - ``in_ready`` stays low until a row is free. No word is dropped for
       want of room.

Resets
======

Each reset is asynchronous at its pin and passes a two-flop synchronizer in
its own domain. The core logic behind ``rst_n`` enters reset within four
rising edges of ``clk`` after the pin falls and leaves it within four rising
edges after the pin rises: after the synchronizer, the core reset is
registered once more in one copy for each unit. The register port behind
``reg_rst_n`` enters and leaves reset within three rising edges of
``reg_clk``. ``reg_rst_n`` must be held low for at least three
``reg_clk`` cycles. ``rst_n`` must be held low for at least 40 ns (four
``reg_clk`` cycles), because the register port can only tell an access that
was performed before a shorter core reset from one that was not. Table 9
states what each reset alone does.

.. list-table:: Table 9. Effect of each reset alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Registers, counters, STATUS
     - Return to the reset values of Table 5. The LFSR is loaded with 1 and a
       running burst ends.
     - Unchanged
   * - Stream in
     - ``in_ready`` low while in reset. The partial block and every stored
       block are discarded. After reset the framing waits for a start.
     - Unaffected
   * - Stream out
     - ``out_valid`` low while in reset. An output block cut short is never
       completed. The next output word after reset is word 0 of the next
       complete block, with ``out_start`` high.
     - Unaffected
   * - Register port
     - No request is performed or newly acknowledged while the core is in
       reset. A raised request is performed once the core leaves reset.
     - ``reg_ack`` is low while in reset. A request already taken at the pins
       is performed in the core exactly once, and its acknowledge is not
       seen.

Transfers on the stream ports in the cycles between ``rst_n`` falling and the
core entering reset may complete, and they belong to the discarded traffic.

Register access around a reset
------------------------------

Table 10 gives the outcome of a register access by the point the reset
meets it.

.. list-table:: Table 10. Register access and reset
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Request raised while ``rst_n`` is low
     - Performed after the core leaves reset, on reset values. ``reg_ack``
       rises only then.
   * - ``rst_n`` falls after the request is taken and before ``reg_ack`` rises
     - Performed after the core leaves reset, on reset values, even if the
       core had already performed it. Exception: an access that the core
       performed one ``reg_clk`` period or more before it entered reset is
       acknowledged with its data from before the reset and is not
       repeated. One performed within that last ``reg_clk`` period can have
       either outcome.
   * - ``rst_n`` falls while ``reg_ack`` is high
     - ``reg_ack`` stays high until the host lowers ``reg_req`` and then falls
       normally. The access is not performed again.
   * - ``reg_rst_n`` falls while a request is raised
     - A request taken at an edge before the port entered reset is performed
       once in the core. A request not yet taken is not performed. The host
       must drive ``reg_req`` low while ``reg_rst_n`` is low, because a request
       still high when the port leaves reset is taken as a new request.
   * - First access after ``rst_n`` ends
     - Returns its own data: reset values for registers and counters,
       unless stream events have added to a counter since.
   * - First access after ``reg_rst_n`` ends
     - Returns its own data. It is taken once the acknowledge of any access
       in flight has returned low.

Every write has the same effect when performed twice, so a repeated access
never changes the result of the register map. A repeated write to
INJECT_SEED reloads the LFSR.

Scan
====

``scan_enable`` drives the test enable of every clock gate and selects shift
in the scan flops. It must be low in functional mode. ``scan_in`` and
``scan_out`` connect the sixteen chains that the flow inserts, and
``scan_out`` is 0 in the RTL. Both clocks run at 100 MHz in shift mode.

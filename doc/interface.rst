=============
Acq interface
=============

The block has three clock domains and four interfaces. Baseband samples arrive on ``smp_clk``,
detections leave on a 64-bit valid/ready stream on ``core_clk``, and you control the block
through a 32-bit AXI4-Lite slave on ``ctrl_clk``, which also raises ``irq``. Every output is
driven by a flop. Every input is captured by a flop before any logic, except ``rpt_ready``,
``axi_bready`` and ``axi_rready``.

Ports
=====

The ports are listed in their order in the module header. A budget is the share of the clock
period used outside the block, counted from the mean arrival of the clock at the port registers.
Hold is checked with an outside delay of zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - core_clk
     - in
     - 1
     - 115 MHz, 8.696 ns
     -
     - west
   * - ctrl_clk
     - in
     - 1
     - 57.5 MHz, 17.392 ns
     -
     - west
   * - smp_clk
     - in
     - 1
     - 7.68 MHz, 130.208 ns
     -
     - west
   * - core_rst_n, ctrl_rst_n, smp_rst_n
     - in
     - 1 each
     - asynchronous
     -
     - west
   * - bb_i, bb_q
     - in
     - 8 each
     - smp_clk
     - 45%, 58.6 ns
     - north, west third
   * - bb_valid
     - in
     - 1
     - smp_clk
     - 45%, 58.6 ns
     - north, west third
   * - rpt_data
     - out
     - 64
     - core_clk
     - 40%, 3.48 ns
     - east
   * - rpt_valid
     - out
     - 1
     - core_clk
     - 40%, 3.48 ns
     - east
   * - rpt_ready
     - in
     - 1
     - core_clk
     - 40%, 3.48 ns
     - east
   * - axi_awaddr
     - in
     - 16
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_awvalid, axi_awready
     - in, out
     - 1 each
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_wdata
     - in
     - 32
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_wstrb
     - in
     - 4
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_wvalid, axi_wready
     - in, out
     - 1 each
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_bresp
     - out
     - 2
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_bvalid, axi_bready
     - out, in
     - 1 each
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_araddr
     - in
     - 16
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_arvalid, axi_arready
     - in, out
     - 1 each
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_rdata
     - out
     - 32
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_rresp
     - out
     - 2
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - axi_rvalid, axi_rready
     - out, in
     - 1 each
     - ctrl_clk
     - 40%, 6.96 ns
     - east
   * - irq
     - out
     - 1
     - ctrl_clk
     - 45%, 7.83 ns
     - west
   * - scan_en, test_mode
     - in
     - 1 each
     - held in functional mode
     -
     - west
   * - scan_in
     - in
     - 8
     - clock of its chain, shift mode
     - 40%
     - west
   * - scan_out
     - out
     - 8
     - clock of its chain, shift mode
     - 40%
     - west

The samples are signed two's complement. ``ctrl_clk`` is ``core_clk`` divided by two outside the
block, with rising edges aligned to ``core_clk`` at the pins within 0.15 ns either way. The pins,
not the registers behind them, are aligned. The control tree inside the block is shorter than the
core tree, and its offset is timed with the pins aligned, so a chip tree must give both pins the
insertion delay of ``core_clk``.
``smp_clk`` is asynchronous to
both. In functional mode ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is tied low in
the RTL and driven by the chains after scan insertion.

ECO revision
------------

The ECO revision keeps the function and every other pin. It changes two interfaces.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - rpt_data, rpt_valid, rpt_ready
     - east edge, 40%, 3.48 ns
     - south edge, middle third, 50%, 4.35 ns
   * - axi_*
     - east edge, 40%, 6.96 ns
     - east edge, 50%, 8.70 ns

Baseband input
==============

A sample is taken at every ``smp_clk`` edge at which ``bb_valid`` is high. You may offer one on
every cycle. Four samples make a ring word, and the first sample after a sample reset starts a
new word. WRITE_INDEX counts on across a sample reset and returns to 0 only with a core reset.

Report stream
=============

``rpt_data`` and ``rpt_valid`` come from registers behind an 8-word FIFO, so the stream holds
nine words while ``rpt_ready`` is low. A word is transferred
at a ``core_clk`` edge at which ``rpt_valid`` and ``rpt_ready`` are both high. Until then
``rpt_valid`` stays high and ``rpt_data`` stays unchanged, and ``rpt_valid`` falls only after a
transfer. ``rpt_ready`` may be high while ``rpt_valid`` is low and may feed logic inside the
block directly.

Bits 63:60 of every word give its type, and bits that are not listed are 0.

LANE word (type 1), one for every lane after the last pass:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 1
   * - 59:57
     - lane k
   * - 56
     - above (the lane passed the threshold)
   * - 55:44
     - peak_t, offset of the largest sum
   * - 43:24
     - peak, the largest sum
   * - 23:0
     - total[31:8], the sum of all sums of the last pass

DETECT word (type 2), after the LANE words when a lane is detected:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 2
   * - 59:57
     - detected lane
   * - 55:44
     - peak_t
   * - 43:28
     - base, the absolute sample index of the detected subframe start in the last pass
   * - 27:20
     - frames - 1 of the search
   * - 19:0
     - peak

NSSS word (type 3), one after each candidate job:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 3
   * - 59
     - candidate (0 or 1)
   * - 58:48
     - best hypothesis h of this candidate
   * - 47:32
     - candidate start c, absolute sample index
   * - 15:0
     - score of h

ERROR word (type 4), written when a search or job stops on an error:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - 4
   * - 59:56
     - code (1 pass overrun, 2 sample reset, 3 NSSS overrun). Code 1 or 3 also ends a pass or
       job at once when its first sample has already been overwritten when it would start, and
       code 2 also ends a job whose samples span a sample reset.
   * - 55:48
     - passes completed when the error occurred. For an NSSS job, the passes of the current or
       last search, as in STATUS.
   * - 47:32
     - write_index at the error

A search writes either an ERROR word and stops, or the LANE words of lanes 0 to 3 in order,
then a DETECT word if a lane was detected. NSSS jobs add the word of candidate 0 and then that
of candidate 1, or an ERROR word. When several producers are ready together, the order is
error, then peak search, then NSSS.

Register map
============

The AXI4-Lite slave takes 16-bit byte addresses and 32-bit data. Responses are OKAY (0) or
SLVERR (2). Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - W, reads 0
     - 0
     - [0] START, [1] ABORT, [2] NSSS_START
   * - 0x0004
     - STATUS
     - R
     - live
     - see below
   * - 0x0008
     - CONFIG
     - RW
     - 0
     - [0] NSSS_AUTO
   * - 0x000C
     - FRAMES
     - RW
     - 0
     - [7:0] frames - 1 (1 to 256 frames)
   * - 0x0010
     - WINDOW_START
     - RW
     - 0
     - [15:0] t0, absolute sample index of the first offset
   * - 0x0014
     - WINDOW_LENGTH
     - RW
     - 2400
     - [11:0] W, clamped to 64 to 2,400 at START
   * - 0x0018
     - FRAME_ADVANCE
     - RW
     - 0
     - [23:0] d, signed, 16 fractional bits
   * - 0x001C
     - POWER_SHIFT
     - RW
     - 0
     - [5:0]
   * - 0x0020
     - THRESHOLD
     - RW
     - 0x80
     - [7:0] peak-to-mean ratio x 16 (0x80 is 8.0)
   * - 0x0024
     - NSSS_DISTANCE
     - RW
     - 960
     - [11:0] samples from the detected subframe 5 to candidate 0
   * - 0x0028
     - NSSS_SHIFT
     - RW
     - 0
     - [5:0]
   * - 0x002C
     - NSSS_BASE
     - RW
     - 0
     - [15:0] subframe-5 start used by NSSS_START
   * - 0x0030
     - NSSS_FWORD
     - RW
     - 0
     - [15:0] NCO word used by NSSS_START
   * - 0x0034
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0], one bit for each IRQ_STATUS bit
   * - 0x0038
     - IRQ_STATUS
     - R, write 1 to clear
     - 0
     - [0] SEARCH_DONE, [1] DETECTION, [2] NSSS_DONE, [3] ERROR
   * - 0x003C
     - WRITE_INDEX
     - R
     - live
     - [15:0] samples written to the ring, mod 2^16
   * - 0x0040
     - PASS_CYCLES
     - R
     - 0
     - [19:0] cycles of the last completed pass
   * - 0x0044
     - ERROR_CODE
     - R
     - 0
     - [3:0] code of the last error, set when the error occurs, also when ABORT then drops its
       ERROR word from a full FIFO
   * - 0x0080 + 4k
     - NCO_k
     - RW
     - 0
     - [15:0] frequency word F of lane k (k = 0 to 3)

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - SEARCH_BUSY
   * - 1
     - NSSS_BUSY
   * - 2
     - CORE_IN_RESET
   * - 3
     - SAMPLE_IN_RESET
   * - 15:8
     - passes done in the current or last search (wraps at 256)
   * - 16
     - LAST_DETECT, the last search detected a lane

Each register byte is written only when its strobe is set. A CTRL write with no command bit set,
or with ``axi_wstrb[0]`` low, ends with OKAY and does nothing. STATUS (apart from CORE_IN_RESET),
WRITE_INDEX, PASS_CYCLES and ERROR_CODE show core values registered one core cycle earlier, and
they read 0 while the core is in reset. NSSS_BUSY includes NSSS jobs that are queued and not yet
running. A detection's automatic jobs are queued when the search's last word is in the FIFO, in
the cycle in which SEARCH_BUSY falls.

Memory windows
--------------

Three read-only windows show the memories. Each 64-bit word takes 8 bytes, with bits 31:0 at
+0 and bits 63:32 at +4.

.. list-table::
   :header-rows: 1

   * - Range
     - Memory
     - Word
   * - 0x2000 to 0x3FFF
     - ring
     - word w (0 to 1023) at 0x2000 + 8w
   * - 0x4000 + 0x2000 k + 0x1000 b
     - lane k, bank b
     - word a (0 to 511) at + 8a
   * - 0xE000 to 0xEFFF
     - score store
     - word a at 0xE000 + 8a

A ring word holds four samples as described in *Acq cell-search correlator*, section Capture
and ring. Sum t of lane k is in bank (t / 3)[9] at address (t / 3)[8:0], field t mod 3. Bits
63:60 of a bank word are undefined. Words 504 to 511 of the score store are not used.

Error responses
---------------

An access ends with SLVERR and has no effect in these cases:

* an unmapped address, or a bank window of a lane that does not exist
* an address whose bits 1:0 are not zero
* a write to a read-only register or to a window
* a CTRL write with ``axi_wstrb[0]`` set and more than one command bit set
* any command (ABORT included) or window read while CORE_IN_RESET is set
* START while SEARCH_BUSY or NSSS_BUSY is set
* NSSS_START while NSSS_BUSY is set
* a command or window read whose answer from the core is lost to a core reset

A read that ends with SLVERR returns 0. While CORE_IN_RESET is set, the SLVERR response comes
within six ``ctrl_clk`` cycles of the address valid, as for a register access. Outside a core
reset ABORT always ends with OKAY, and it has no effect when the block is idle.

Interrupt
=========

``irq`` is a registered level, high while (IRQ_STATUS AND IRQ_ENABLE) is not zero. Setting an
enable bit whose status bit is already set raises it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - SEARCH_DONE
     - every word of a search is in the FIFO (with a detection, one cycle after DETECTION), or
       its ERROR word is
   * - DETECTION
     - the DETECT word is in the FIFO
   * - NSSS_DONE
     - the NSSS word of candidate 1 is in the FIFO
   * - ERROR
     - any ERROR word is in the FIFO

Writing 1 to a bit clears it. When a bit is set and cleared in the same cycle it stays set.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write and sequencer read in one cycle
     - The sequencer reads and the write waits for the next free cycle. A pass reads at most five
       words in 16 cycles, so no sample is lost.
   * - ring window read against sequencer read or ring write
     - The window read has the lowest priority and waits for a cycle with neither.
   * - bank window read against the lane's read-modify-write
     - The window read waits for a cycle in which the lane does not use the bank. It takes four
       core cycles inside the lane, or up to six when it meets a sum update. The lane's own data
       is not disturbed, and the lane's clock runs for the read when the lane is idle.
   * - score window read against NSSS writes
     - The window read waits for a cycle in which the NSSS correlator does not use the store.
       Scores are written one field at a time, so a read during a job can return a word in which
       some fields are updated and others are not.
   * - any window read during a search or job
     - The value is the word stored in the cycle of the read, and its order against the running
       writes is free. The two halves of a word are separate reads and can come from different
       writes.
   * - START while busy
     - SLVERR, the running search goes on.
   * - NSSS_START during a search
     - OKAY. The two jobs run while the sequencer waits for the next pass, and the next pass
       waits for both jobs. A candidate that is not yet in the ring therefore delays the pass,
       which can end the search with code 1. When the command comes during the last pass, the
       jobs run after the peak search, and after the automatic jobs of a detection.
   * - NSSS_START with NSSS busy or queued
     - SLVERR, nothing changes.
   * - ABORT during a search or job
     - OKAY. The sequencer stops at once and an ERROR word still waiting for the FIFO is
       dropped. An ERROR word that the FIFO takes in the cycle of the ABORT comes with its
       ERROR event, and with SEARCH_DONE for a search. A peak search is under way from the cycle
       after it has every lane's result, 129 cycles after the last ring read of the last pass,
       and an ABORT before that drops the search's results. An NSSS candidate's scoring is under way from the
       cycle after its last ring read. Work already under way is not stopped, so its report
       words and its DETECTION or NSSS_DONE event can still follow the ABORT, up to the next
       START or NSSS_START. Otherwise SEARCH_DONE is not set for an aborted search.
   * - START after ABORT while the stopped peak search or NSSS scoring is still under way
     - OKAY, and SEARCH_BUSY is set. In the next cycle the stopped work ends: its words that are
       not yet in the FIFO are dropped with their DETECTION and NSSS_DONE events, and
       LAST_DETECT stays clear. The words already in the FIFO come first, then those of the new
       search. A DETECT word that the FIFO takes in that cycle comes without its DETECTION event.
   * - NSSS_START after ABORT while the stopped NSSS scoring is still under way
     - OKAY. The stopped NSSS scoring ends as for START. A stopped peak search goes on, and its
       words follow with the configuration of its own START.
   * - configuration written during a search
     - The register takes the value and reads it back, but the running search keeps the values
       latched at START. START latches CONFIG, FRAMES, WINDOW_START, WINDOW_LENGTH,
       FRAME_ADVANCE, POWER_SHIFT, THRESHOLD, NSSS_DISTANCE, NSSS_SHIFT and the NCO words.
       NSSS_START latches NSSS_BASE and NSSS_FWORD, and also NSSS_DISTANCE and NSSS_SHIFT when
       no search is running.
   * - FIFO full with ``rpt_ready`` low
     - Every producer waits and no word is dropped. A search waiting on the FIFO stays busy.
   * - read and write presented together
     - When the slave is idle, the read is taken first and the write waits.
   * - write address without write data, or the reverse
     - Nothing is accepted until ``axi_awvalid`` and ``axi_wvalid`` are both high, and then
       ``axi_awready`` and ``axi_wready`` rise together.
   * - IRQ_STATUS set and cleared in one cycle
     - The bit stays set.

The slave takes one transaction at a time. A new address is accepted only after the response
of the previous one has been transferred.

Resets
======

Each reset is active low and is sampled by two synchronizer flops (the control reset's on
``core_clk``, the others' on their own clocks). A domain therefore enters reset two synchronizer
clock edges after its port falls and leaves it two edges after the port rises. A reset must be
held low for at least two cycles of its synchronizer's clock to be seen, because a pulse of one
period can meet its only sampling edge inside the flop's setup or hold window. No port
accepts a transfer while the logic behind it is in reset. The AXI readys are low during a
control reset, samples are ignored during a sample reset and ``rpt_valid`` is low during a core
reset. In test mode the synchronizers are bypassed and the reset ports drive the flops directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Inside its domain
     - Seen at the other ports
   * - core_rst_n
     - Core logic idle, FIFO empty, ``write_index`` 0, any search or job lost without a report
       word. The memories keep their contents.
     - ``rpt_valid`` low. CORE_IN_RESET is set two control cycles after the core enters reset
       and clears two control cycles after the core leaves it. While it is set, commands and
       window reads end with SLVERR, and register accesses work normally. Samples keep
       arriving but are not written.
   * - ctrl_rst_n
     - Registers to their reset values, IRQ_STATUS 0, ``irq`` low, every AXI ready and valid
       low. A transaction in progress is lost without a response.
     - A running search goes on with its latched configuration and its report words appear.
       Its events set IRQ_STATUS once the control domain is out of reset. Events raised during
       the reset, and up to the first ``ctrl_clk`` edge after the domain leaves it, are lost. A
       START, ABORT or NSSS_START whose transaction is lost may or may not have been carried
       out, so read STATUS to find out.
   * - smp_rst_n
     - Capture stops and a partial word is dropped. Packing restarts at sample 0 of a new word.
     - SAMPLE_IN_RESET is set. A running search or job stops with ERROR code 2. The core
       ignores the capture toggle while it sees the sample domain in reset, so the toggle
       cleared by the reset never writes a word.

Commands and window reads reach the core through one four-phase request and acknowledge. The
core serves a request only after it has seen the request low, so a request that is still high
when the core leaves reset is never carried out. An access that is waiting for the core when
the core enters reset therefore ends with SLVERR and has no lasting effect. A command that was
answered with OKAY just before a core reset may still be lost with the core state, so read
STATUS after a core reset to find out whether a search is running.

A core reset of one core cycle can fall between two control edges, so the control side may not
see it. The core then answers a request that is still high after its reset, and that it has not
seen low, with SLVERR, so every access ends. The testbench pulls ``core_rst_n`` low for one core
cycle during waiting window reads and commands.

After a core reset the capture toggle is taken only once its synchronizer has refilled (four
core cycles after the core leaves reset), so no stale word is written. A ring word counts as
arriving when its capture toggle changes, one ``smp_clk`` cycle after its fourth sample. A word
whose toggle changes before the core has been out of reset for one full cycle is lost. The first
later word is written at index 0, even if its samples were offered while ``core_rst_n`` was low.

After a sample reset, offer the first sample from the third ``smp_clk`` edge after
``smp_rst_n`` rises. Samples offered on the first two edges meet the domain still in reset and
are ignored.

After a control reset, the AXI readys can rise from the second ``ctrl_clk`` edge after
``ctrl_rst_n`` rises. A master that holds its valid signals through the reset is served
normally once the domain is out of reset. The copy of the core reset state restarts with the
control domain and shows the core in reset for the first two control cycles after the release.
The first access reaches the register file only after that, so no access sees it.

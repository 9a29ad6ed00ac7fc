Interface
=========

milksnake has three interfaces: the pixel stream in, the pulse codes out and
an AXI4-Lite slave for its tables and registers. Scan ports complete the
list. Everything you see at the ports and in the registers is given here;
the arithmetic that turns a window into a pulse code is in the
specification (``plan.rst``, sections Window unit to Modulator).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 118 MHz (8.474 ns); 25 MHz in scan shift
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - pix_valid
     - in
     - 1
     - core_clk
     - a pixel pair is offered
   * - pix_ready
     - out
     - 1
     - core_clk
     - the engine accepts a pair; a pair is transferred at a rising edge
       where both are high
   * - pix_tone
     - in
     - 16
     - core_clk
     - tone of pixel 0 in [7:0], pixel 1 in [15:8]; 0 is paper white
   * - pix_tag
     - in
     - 4
     - core_clk
     - screen tag of pixel 0 in [1:0], pixel 1 in [3:2]
   * - pix_line_end
     - in
     - 1
     - core_clk
     - the pair is the last of its line (pair 2047)
   * - pix_page_end
     - in
     - 1
     - core_clk
     - the pair is the last of its page (set together with pix_line_end)
   * - pulse_valid
     - out
     - 1
     - core_clk
     - a pulse pair is on pulse_code; there is no back-pressure
   * - pulse_code
     - out
     - 24
     - core_clk
     - pixel 0 in [11:0], pixel 1 in [23:12], each {justification[1:0],
       width[9:0]}; 0 whenever pulse_valid is low
   * - s_axi_aclk
     - in
     - 1
     -
     - AXI clock, 59 MHz, rising edges on every other rising edge of core_clk
   * - s_axi_aresetn
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - s_axi_awaddr, s_axi_araddr
     - in
     - 14, 14
     - s_axi_aclk
     - byte address; bits [1:0] are ignored
   * - s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
       s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready,
       s_axi_rvalid, s_axi_rready
     - 
     - 1 each
     - s_axi_aclk
     - AXI4-Lite handshakes
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - s_axi_aclk
     - write data and byte strobes
   * - s_axi_bresp, s_axi_rresp
     - out
     - 2, 2
     - s_axi_aclk
     - OKAY (0) or SLVERR (2)
   * - s_axi_rdata
     - out
     - 32
     - s_axi_aclk
     - read data, 0 with SLVERR
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs; each chain holds registers of one clock
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, held low while scan_en is 0

There is no AWPROT or ARPROT. Inputs are sampled at the rising edge of
their clock, and every output is driven from a register except pix_ready,
which is a register too, and scan_out, which is gated by scan_en.

Pixel stream
------------

A line holds 4,096 pixels in 2,048 pairs. Pair ``k`` carries pixels
``2k`` (lane 0) and ``2k+1`` (lane 1). A page is a sequence of lines, at
least two, and the last pair of its last line carries pix_page_end. Pages
follow each other with no gap.

The engine counts pairs itself. A line always ends after its pair 2047,
and pix_line_end only confirms it. The flags are checked as follows. Each
pair that breaks a rule counts once in ERROR_COUNT and sets
STATUS.FRAMING_ERROR, and the stream goes on as if the flags were right.

.. list-table::
   :header-rows: 1

   * - case
     - effect
   * - pix_line_end high on a pair other than 2047
     - framing error, flag ignored
   * - pix_line_end low on pair 2047
     - framing error, the line ends all the same
   * - pix_page_end high on a pair other than 2047
     - framing error, flag ignored
   * - pix_page_end high on pair 2047 of a page's first line
     - framing error, flag ignored (a page holds at least two lines)

pix_ready is driven from a register and never waits for pix_valid. While
the engine runs it is high in every cycle except these:

- the two cycles after the edge that transfers a line's pair 2047. The
  first is the padding position of that line, the second the turnaround,
  in which the next line's first buffer words are read;
- the cycles of a flushed page tail (below);
- while the engine is stopped, in reset, or halted after a core reset.

With a source that always has data, a line therefore takes exactly 2,050
cycles from its first pair to the next line's first pair. The
specification's limit is 2,079.

Stream positions
~~~~~~~~~~~~~~~~

The window of the centre pair ``k`` of line ``y`` is complete when the
stream reaches pair ``k+1`` of line ``y+2``, its bottom-right pixel. That
point of the stream is the window's position. Every line has 2,049
positions: its pairs 0 to 2047, and the padding position 2048, which
stands for the pixels beyond the line's end and comes at the edge right
after pair 2047 is transferred. Position 0 of a line completes no window.

A position is one of these:

- the transfer of a pair (the edge where pix_valid and pix_ready are
  high);
- a padding position;
- a flush position, which the engine makes by itself in a page tail.

Pixels outside the page (above its first line, below its last line) and
beyond either end of a line read as tone 0 in every window.

Page tail
~~~~~~~~~

The last two lines of a page, ``L-2`` and ``L-1``, complete their windows
while the stream runs through the two lines after the page, which are
normally the first two lines of the next page. These are the page's tail
lines. Their windows read nothing from the next page: the rows below the
page are masked to 0.

In a tail line each position comes in its own cycle. While the source keeps
pix_valid high, the next page's pairs are transferred in step with the tail
positions, one a cycle, and written into the line buffers. Pages then
stream back to back at 2,050 cycles a line.

The first cycle of a tail line in which pix_ready is high and pix_valid is
low turns the rest of the tail into a flush. That cycle's edge is a flush
position, pix_ready falls, and the engine makes the remaining positions of
the tail, one at every edge, with the padding position and the turnaround
of each tail line in their usual places. The next page's pairs already
transferred stay in the line buffers. pix_ready rises again at the
turnaround of the last tail line, as at the end of any line, and the engine
takes the next page from the pair where it stopped. So if the flush
position is pair ``p`` of the first tail line, the next pair can be
transferred ``4100 - p`` edges after it, and ``2050 - p`` edges after it if
the flush position is in the second tail line. The next page's first two
lines complete no windows, so nothing is lost. A source with nothing to
send after pix_page_end therefore gets two padding lines of 2,050 cycles
each, starting at the first cycle in which the engine is ready for the next
page.

Latency
~~~~~~~

A position at rising edge ``t`` puts the pulse codes of its window's centre
pair on pulse_code, with pulse_valid high, from edge ``t+16`` to edge
``t+17``. The latency is 16 cycles for every window, whatever kind its
position is, and the specification's limit is 18. A receiver sampling at
rising edges sees the pair at edge ``t+17``.

pulse_valid is high once for each centre pair of each line of each page, in
stream order, and never otherwise. Lines 0 and 1 of a page that does not
follow a tail, and position 0 of every line, complete no window.

Enable, stop and idle
~~~~~~~~~~~~~~~~~~~~~

The engine runs while CONTROL.ENABLE is set and it is not halted. After a
reset it waits for the first pair of a page. The core acts on a CONTROL
write from the first rising core_clk edge after the edge that accepts the
write's address. This edge is called the write's core edge below.

If you set ENABLE while the engine is stopped, pix_ready rises at the
write's core edge, so the first pair can be transferred at the next edge.

Clearing ENABLE stops the engine at a line boundary:

- if no pair of the current line has been transferred by the write's core
  edge, and none is transferred at that edge, pix_ready falls there and
  stays low;
- otherwise the engine first takes the rest of the line, however long the
  source stalls, and stops at its turnaround if the write's core edge is
  not later than that turnaround. If ENABLE is set again with its core
  edge not later than that turnaround, the engine does not stop. Use a
  core reset to stop it at once;
- a page tail that is still due at that turnaround is then flushed, with
  pix_ready low, so that the old page is finished with its own tables.
  The flush makes position 0 of the first tail line still due at the edge
  after the turnaround, and the following positions one an edge as in any
  flush. With the turnaround at edge ``T``, the pulse code of centre pair
  ``j`` of that line is therefore on pulse_code from edge ``T+j+18``,
  which is the usual latency of 16 cycles;
- a flush that the source started is not cut short. If ENABLE is clear
  when it ends, the engine stops at once if no pair of the next page's
  line has been transferred, and otherwise at the turnaround of that line;
- setting ENABLE again resumes at the line and pair where the engine
  stopped. If ENABLE is set again before a flush ends, pix_ready rises at
  the flush's last turnaround. A next page that has not started is taken
  from its first pair.

STATUS.IDLE is set when the engine is stopped, any due tail has been
flushed and the last pulse code has left the output register. It is clear
in reset and falls within 4 axi_clk cycles of ENABLE being set. A read
accepted 12 axi_clk cycles or more after the edge at which the engine
stops, or, where a page tail is then flushed, after the flush's last
turnaround, returns IDLE set. Tables (curve and exposure) can be read and
written only while STATUS.IDLE is set and CONTROL.ENABLE is clear.

Registers
---------

Registers are 32 bits wide and clocked by s_axi_aclk. Byte strobes are
honoured everywhere, tables included. Reserved bits read as 0 and ignore
writes. An address that is not listed reads as 0, ignores writes and
responds OKAY. A write to a read-only register is ignored and responds
OKAY.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 56

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x0000
     - CONTROL
     - RW
     - [0] ENABLE (0)
   * - 0x0004
     - STATUS
     - RO
     - [0] IDLE, clear while HALTED is set, [1] HALTED (set by a core
       reset, cleared when the core sees ENABLE clear), [8] FRAMING_ERROR
       (sticky)
   * - 0x0008
     - THRESHOLD
     - RW
     - [7:0] threshold of the window bits (0x80)
   * - 0x000C
     - DEFAULT_CLASS
     - RW
     - [1:0] class, [3:2] hint, used when no template matches (0)
   * - 0x0010
     - MODULATION_CONTROL
     - RW
     - [0] CARRY, the residual is carried (1); [1] CLAMP in revision B,
       the carried residual is clamped to half a width step when the
       justification changes (0), reserved in revision A, where it reads
       0; [25:16] JOIN_EDGE, the trailing edge from which an automatic
       justification joins the previous pulse (0x300)
   * - 0x0014
     - COUNTER_CLEAR
     - WO
     - writing 1 clears: [0] LINE_COUNT, [1] PAGE_COUNT, [2] ERROR_COUNT
       and STATUS.FRAMING_ERROR; reads 0
   * - 0x0020
     - LINE_COUNT
     - RO
     - [15:0] lines whose pair 2047 was transferred, wraps (0)
   * - 0x0024
     - PAGE_COUNT
     - RO
     - [15:0] pages whose end was accepted, wraps (0)
   * - 0x0028
     - ERROR_COUNT
     - RO
     - [15:0] pairs with a framing error (0); wraps in revisions A and B,
       holds at 0xFFFF in revision C
   * - 0x002C
     - CONFIG
     - RO
     - [7:0] TEMPLATE_COUNT (36); [11:8] REVISION, 2 in revision C and 0
       in revisions A and B
   * - 0x0400 + 8t
     - TEMPLATE_PATTERN[t]
     - RW
     - [24:0] pattern (0)
   * - 0x0404 + 8t
     - TEMPLATE_CONTROL[t]
     - RW
     - [24:0] care mask, [26:25] class, [28:27] hint, [31] enable (0)
   * - 0x1000 + 4i
     - EXPOSURE[i]
     - RW, table
     - i = step x 4 + class, step 0 to 63: [15:6] base width, [5:0]
       slope
   * - 0x2000 + 4i
     - CURVE[i]
     - RW, table
     - i = {screen[1:0], tone node[4:0], coverage node[3:0]}: [15:0] node
       value

Templates ``t`` at or above TEMPLATE_COUNT are not implemented and behave
as unlisted addresses. A write to THRESHOLD, DEFAULT_CLASS,
MODULATION_CONTROL or a template while the engine runs takes effect at an
unspecified pixel, and the pixels in the pipeline when it lands may get
codes that neither the old nor the new values give: write them while
STATUS.IDLE is set.

The counters and FRAMING_ERROR live in the core domain. An event belongs
to the edge that transfers its pair: pair 2047 of a line for LINE_COUNT
(and for PAGE_COUNT on a page's last line), and the offending pair for
ERROR_COUNT. A read returns the counters and FRAMING_ERROR with the events
of every pair transferred up to the fourth core_clk edge before the edge
that accepts its address, and of none after it. A COUNTER_CLEAR write
removes the events of every pair transferred before the edge that accepts
its address, and the cleared counter counts every event from that edge on,
on either phase of s_axi_aclk. FRAMING_ERROR is cleared and set with
ERROR_COUNT.

In revision C, ERROR_COUNT saturates. A pair with a framing error that
arrives while the count is 0xFFFF leaves it at 0xFFFF, and FRAMING_ERROR is
set by every framing error, at the full count too. COUNTER_CLEAR bit 2
clears both, by the same rule as above, so an error on the edge that
accepts the clear's address counts, and one on the edge before it is
removed.

Revisions
~~~~~~~~~

Revision B adds CLAMP, and revision C adds the saturating ERROR_COUNT and
REVISION to revision B. With CLAMP clear, revisions B and C behave as
revision A does, except in two places, in revision C alone:

.. list-table::
   :header-rows: 1

   * - after
     - revisions A and B read
     - revision C reads
   * - 65,536 framing errors since the last clear
     - ERROR_COUNT 0 (the count has wrapped)
     - ERROR_COUNT 0xFFFF
   * - any time
     - CONFIG 0x024
     - CONFIG 0x224

REVISION identifies a metal revision. Revisions A and B both read 0, so
software tells them apart by writing CLAMP and reading it back (it reads 0
in revision A).

Table access
~~~~~~~~~~~~

A curve node write goes to both lanes' copies; reads return lane 0's. An
exposure write goes to both lanes' tables; reads return lane 0's.

A table access is refused unless, when it is decided, STATUS.IDLE is set
and CONTROL.ENABLE is clear. A refused access responds SLVERR, returns 0
and has no effect on any table or on the image. The table operation of an
accepted access ends at the third rising edge of s_axi_aclk after the
edge that accepted its address, and the response is decided at that edge
together with the read data. A core reset asserted before that edge makes
the access respond SLVERR, and a read then returns 0. A core reset
asserted at or after that edge, while the response waits, finds the
operation complete, and the access responds OKAY. A write reaches the
table at the third rising edge of core_clk after the edge that accepted
its address. A reset of either kind asserted before the edge that accepted
the address cancels the write, and one asserted after it leaves the write
in place, whatever the response. A reset asserted close to that edge may
do either, but the write lands whole at its own entry or not at all, and
no other entry changes. From the rise of core_rst_n, table accesses are
refused for at least 3 and at most 8 axi_clk cycles, counted to the edge
that accepts the access's address, after which IDLE is set if the engine
is stopped.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave serves one transaction at a time. It takes a write when both its
address and its data are valid, and asserts AWREADY and WREADY together. A
write is waiting only when both AWVALID and WVALID are high, so an address
alone does not hold back a read. If a write and a read are both waiting
when the slave is free, the write is served first, even if the read
arrived earlier, so a read of the same address returns the new value. A
register access responds within 4 axi_clk cycles of its acceptance and a
table access within 12. The master may hold BREADY or RREADY low for as
long as it likes.

Clocks
------

s_axi_aclk is core_clk divided by two outside the block, with rising edges
on every other rising edge of core_clk and both clocks from a common
source. Paths between the domains are timed as synchronous paths with one
core_clk period. No data needs a synchronizer between them. Each
single-cycle event of the core domain is counted there, and an AXI-side
request into the core acts on exactly one core_clk edge, whichever phase
of s_axi_aclk it arrives in.

The skew between the two clock pins at the block's boundary must stay
within 100 ps in each direction. The block's timing allows for it (see the
integration notes).

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock domain. The core's synchronizer takes both
resets. In test_mode the synchronizers are bypassed, except the two stages
of the table reset (see the specification, Clocks and resets), which scan
reaches. Each reset must stay low for at least 4 cycles of s_axi_aclk
(67.8 ns at the nominal clocks): two for the synchronizer and two for the
table access handshake that it must clear.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - core_rst_n alone
     - s_axi_aresetn (with or without core_rst_n)
   * - pixel port
     - pix_ready low from the assertion; a pair offered in that cycle is
       not transferred
     - the same, because the core is held in reset too
   * - pipeline, line buffer pointers, modulator
     - cleared; pulse_valid and pulse_code low from the assertion; the
       page in progress is abandoned
     - the same
   * - after the release
     - STATUS.HALTED is set; the engine takes no pair until the core has
       seen CONTROL.ENABLE clear and then set, and then starts a new page
     - ENABLE is 0, so the engine is stopped and not halted
   * - registers, templates
     - keep their values; register accesses complete normally
     - return to their reset values
   * - counters, FRAMING_ERROR
     - keep their values
     - cleared
   * - AXI port
     - table accesses respond SLVERR
     - a transaction in flight is dropped without a response; every
       ready and valid output is low, and stays low through the third
       rising edge of s_axi_aclk after the release, so a transfer that
       waits from the release completes at the fourth edge
   * - tables (SRAM contents)
     - kept
     - kept

After either reset, the source must drop its old page and offer the first
pair of a new page before ENABLE is set.

Scan
----

In shift mode (scan_en = 1, test_mode = 1) both clocks run at 25 MHz and
the eight chains shift from scan_in to scan_out. Each chain holds the
registers of one clock only: chains 0 to 3 hold the core_clk registers and
chains 4 to 7 the s_axi_aclk registers. The order within a chain is set
by placement and written to the hand-off.

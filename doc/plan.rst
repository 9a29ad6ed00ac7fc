milksnake specification
=======================

milksnake is the tone reproduction engine of a laser press controller. One
engine serves one colour separation. It takes the screened contone stream
of a 4,096-pixel scan stripe, two pixels per clock, corrects dot gain by
tone, local coverage and screen, and sends two 12-bit laser pulse codes per
clock to the imaging-head serializer. It is a flat block in IHP SG13G2 with
15 SRAM macros, and runs at 118 MHz, or at 140 MHz in its faster speed
grade.

This document is the specification: the data path and its arithmetic, the
pipeline, memories, clocks and resets, and the floorplan. What you see at
the ports and registers is in ``interface.rst``. The design review and its
tests are in ``design_review.rst``, and the notes for chip integration in
``integration.rst``.

Data path
---------

The engine has two pixel lanes, one for each pixel of a pair. Each centre
pixel goes through the same four steps:

1. The window unit forms the 5x5 window around the pixel, thresholds it,
   matches it against the templates and sums it.
2. The curve stage interpolates the corrected tone in the screen's curve,
   by tone and coverage.
3. The exposure stage turns the corrected tone into an exposure value for
   the template's class.
4. The modulator turns the exposure value, with the residual and the
   trailing edge carried from the previous pixel, into a pulse width and a
   justification.

Both lanes share the window registers and the modulator, whose loop takes
pixel 0 and then pixel 1 of a pair in one cycle.

Window unit
~~~~~~~~~~~

The window of a centre pixel ``(x, y)`` holds the tones of pixels
``x-2 .. x+2`` of lines ``y-2 .. y+2``. Pixels outside the page or beyond
either end of the line read as 0. Window bit ``i = 5 r + c`` belongs to row
``r`` (0 is line ``y-2``) and column ``c`` (0 is pixel ``x-2``), so the
centre is bit 12.

- Window bit: 1 when the pixel's tone is at least THRESHOLD.
- Template ``t`` matches when it is enabled and every bit that its care
  mask selects equals its pattern: ``((bits ^ pattern) & mask) == 0``.
- The lowest-numbered matching template gives the class and the hint. When
  none matches, DEFAULT_CLASS gives them.
- Coverage: the sum of the 25 tones, divided by 25 and truncated, 0 to 255.
- Screen: the tag of the centre pixel.

Curve
~~~~~

Each screen has a curve of 32 tone nodes by 16 coverage nodes, 16 bits
each. For tone ``t`` and coverage ``v`` of the centre pixel:

.. code-block:: text

   ti = t >> 3        tf = t & 7       (tf = 0 when ti = 31)
   ci = v >> 4        cf = v & 15      (cf = 0 when ci = 15)
   N(a, b)            node of the screen, tone node a, coverage node b;
                      a node index past 31 or 15 names the last node
   la = N(ti, ci)   * (8 - tf) + N(ti+1, ci)   * tf
   lb = N(ti, ci+1) * (8 - tf) + N(ti+1, ci+1) * tf
   m  = la * (16 - cf) + lb * cf
   corrected = m >> 7                  (16 bits, truncated)

In the last cell of an axis the fraction is 0, so the node's own value is
taken and the unused corner's read is free.

Exposure
~~~~~~~~

The exposure table has 64 tone steps. Each step holds four class fields,
each a 10-bit base width and a 6-bit slope. With step ``corrected[15:10]``
and the field of the template's class, the exposure value, in 1/64 of a
width step, is

.. code-block:: text

   X = base * 64 + slope * corrected[9:4]          (0 to 69,441, 17 bits)

Modulator
~~~~~~~~~

The modulator carries three values from pixel to pixel: the residual
``R`` (0 to 63, in 1/64 of a width step), the trailing edge ``T`` of the
previous pulse (10 bits) and the previous justification ``P`` (2 bits).
All three are 0 at the first pixel of every output line. Pixel 0 of a pair
uses the state that pixel 1 of the previous pair left, and pixel 1 uses
pixel 0's.

.. code-block:: text

   J  = 1 (left)    if hint = 1, or hint = 0 and T >= JOIN_EDGE
        2 (centre)  if hint = 2, or hint = 0 and T <  JOIN_EDGE
        3 (right)   if hint = 3
   C  = R                                   (revision A)
   C  = min(R, 32)  if CLAMP and J != P,
        R           otherwise               (revision B)
   E  = X + (CARRY ? C : 0)
   W  = min(E >> 6, 1023)
   R' = E & 63      if E >> 6 <= 1023, else 63
   T' = 0           if W = 0
        W           if J = 1
        512 + W/2   if J = 2  (W/2 truncated)
        1023        if J = 3
   P' = J
   pulse code = {J, W}

Truncation leaves ``R'`` between 0 and 63 whenever the width is not
clamped, and a clamped width saturates it at 63, so a saturated pixel never
carries more than one width step into the next. Revision B clamps the
carried residual to half a width step, either way, before it is added,
when the justification changes. With R never negative, only ``min(R, 32)``
acts.

Revision B
~~~~~~~~~~

Revision B adds MODULATION_CONTROL bit 1, CLAMP, which resets to 0. In
revision A the bit is reserved and reads 0 whatever was written. With
CLAMP at 0 every pulse code of revision B equals revision A's. With CLAMP
at 1 the rule for ``C`` above applies at each pixel:

- At the first pixel of a line ``P`` is 0 and ``R`` is 0, so ``C`` is 0
  and nothing is clamped.
- Pixel 0 of a pair compares its ``J`` with the ``J`` of the previous
  pair's pixel 1, and pixel 1 with pixel 0's.
- A saturated pixel (``W`` = 1023) leaves ``R'`` = 63. When the next
  pixel's justification differs, it carries 32 instead of 63.
- ``R`` of 32 or more becomes 32, and ``R`` under 32 is carried as it is.

The clamp needs ``J`` before the add, so it puts the justification
comparison and a 6-bit select in series with the add of each lane's pixel
in the chained loop.

Because ``R`` has six bits, the sum splits into a carry-in and a 6-bit
add: ``E >> 6 = (X >> 6) + carry`` with ``carry = ((X & 63) + C) >= 64``.
The loop therefore precomputes ``X >> 6``, ``(X >> 6) + 1`` and their
clamped widths and trailing edges in the cycle before, and the chained loop
holds only two 6-bit adds, a select and the comparison with JOIN_EDGE.

Stream control
--------------

Positions
~~~~~~~~~

The stream control unit turns transfers into positions (see
``interface.rst``, Stream positions) and keeps two counters of lines:

- the input line ``gi``, whose pairs are written to line buffer
  ``gi mod 4`` and tag half ``gi mod 2``;
- the position line ``gp``, whose windows read rows ``gp-4 .. gp-1`` from
  the four buffers and row ``gp`` from the input.

They are equal except in a flushed page tail, where the flush positions
advance ``gp`` alone. After a flush the input line takes up its own
counter again, and since the next page's first two lines complete no
windows, the two counters meet at the next page's line 2.

The page-line count ``v`` of the window's page (saturating at 7) and the
tail index give each window row's mask. Row ``r`` (line ``v - 4 + r`` of the
page) is kept when ``v - 4 + r >= 0`` and, in tail line ``k`` (1 or 2), when
``r <= 4 - k``. Columns beyond the line's ends are masked by the padding
position and by clearing the window at the turnaround.

Line structure
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle of a line
     - position
     - pix_ready
     - buffer accesses
   * - 0 to 2047 (with a source that never stalls)
     - pairs 0 to 2047
     - high
     - read word ``w+1`` of all line buffers and the tag buffer at pair
       ``4w+1``; write word ``w`` of buffer ``gi mod 4`` and of the tag
       half at pair ``4w+4``
   * - 2048
     - padding position 2048
     - low
     - write word 511
   * - 2049
     - turnaround
     - low
     - read word 0 for the next line

Every macro then sees at most one read and one write in any four
positions, never in the same cycle, and each write follows the read of
the same word by at least three positions.

Pipeline
--------

Every stage is a register-to-register step at 118 MHz. Each SRAM output is
captured by a register with no logic in front of it, placed at the macro's
pins, because the read access is 6.48 ns at the slow corner against an
8.474 ns period.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - edge
     - unit
     - what is registered
   * - 0
     - input
     - the position: the transferred pair, its tags and flags, or a padding
       or flush position; the line buffer words are staged ahead
   * - 1
     - window
     - 5x6 window registers (two lanes share six columns), centre tags
   * - 2
     - window
     - thresholded bits, column sums
   * - 3
     - window
     - box sums, match bits of every template for both lanes
   * - 4
     - window
     - template priority: class and hint; coverage = box sum / 25
   * - 5
     - curve
     - bank addresses of the four corners, tone and coverage fractions
   * - 6 to 7
     - curve
     - SRAM read, node values captured at the pins
   * - 8 to 9
     - interpolation
     - tone-direction lerps, then the coverage-direction lerp: corrected
       tone
   * - 10
     - exposure
     - table address, carried toward the modulator
   * - 11 to 12
     - exposure
     - SRAM read, word captured at the pins
   * - 13
     - exposure
     - transport stage toward the modulator (lane 1 crosses the die, lane 0
       matches it)
   * - 14
     - exposure
     - class field selected, exposure value formed and split for the loop
   * - 15
     - modulator
     - the chained loop for pixel 0 then pixel 1
   * - 16
     - output
     - pulse_code and pulse_valid

The latency from a position to its pulse codes is therefore 16 cycles,
against the specification's limit of 18. Every stage carries a valid bit,
and stages run every cycle, so a stall of the source leaves gaps in the
output but never changes the latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
     - use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - u_tone_ram_0 .. 3
     - tone line buffers, one line each, eight pixels (four pairs) a word
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - u_tag_ram
     - tags of two lines, a line in each half word, written with the bit
       mask
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 8
     - u_lane_0, u_lane_1: u_bank_00 .. u_bank_11
     - curve banks, four a lane
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 2
     - u_lane_0, u_lane_1: u_exposure_ram
     - exposure tables, one a lane

A curve node ``(a, b)`` of screen ``s`` goes to bank ``u_bank_{a&1}{b&1}``
at address ``{s, a >> 1, b >> 1}``. The four corners of any cell then sit
in four different banks and are read in one cycle. Both lanes hold the
same nodes, and an AXI write goes to both. Exposure step ``q`` is word
``q``, with class field ``k`` in bits ``[16k+15:16k]``.

Each macro type sits behind its own wrapper, which ties A_DLY to 1 as the
kit's datasheet asks, holds the BIST port off and drives the bit mask. The
tables are reached from AXI only while the engine is idle (see
``interface.rst``, Table access), so a streaming read and a table access
never meet on one port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - registers
   * - core_clk
     - core_clk
     - 8.474 ns (func), 40 ns (shift)
     - pipeline, line buffers, stream control, counters
   * - axi_clk
     - s_axi_aclk
     - 16.948 ns (func), 40 ns (shift)
     - AXI slave, registers, templates

Both clocks come from one source, with the rising edges of axi_clk on every
other rising edge of core_clk. The SDC creates them on their ports with a
common origin, and paths between them are timed with one core period. The
core learns the phase of axi_clk by comparing a toggle register of the AXI
domain with its own copy taken one core cycle earlier: when the two are
equal, the next core edge is also an AXI edge. An AXI request into the core
(a table access, a counter clear) is held for one axi_clk cycle and acts
only at that edge. Each core event (line done, page done, framing error)
is counted in the core domain, which the AXI side reads as levels.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - asserted by
     - released
     - clears
   * - core reset
     - core_rst_n or s_axi_aresetn low
     - two core_clk edges after both are high
     - stream control, line buffer pointers, pipeline, modulator, the
       idle status
   * - table reset
     - the core reset
     - at core_clk edges, two edges after the core reset in each direction
     - the table port's request and each lane's valid bits
   * - core register reset
     - s_axi_aresetn low
     - two core_clk edges after it is high
     - the events of stream control, counters and the sticky framing error
   * - AXI reset
     - s_axi_aresetn low
     - two axi_clk edges after it is high
     - the AXI slave's handshake and response, registers, templates

The table reset is the core reset taken through two more stages, so it is
asserted and released at core_clk edges (test_mode does not bypass these
stages), and every register whose output reaches an input of a curve bank
or an exposure table, or the table port's capture of read data, through
logic alone takes the table reset or no reset at all. A reset therefore
moves those inputs only at a clock edge, and the tables that it keeps
cannot be spoiled. The events of a transferred pair are formed in
registers of the core register reset, with their own copies of the
transfer and first-line flags, so a core reset after the transfer keeps
them. The core reset clears IDLE and sets HALTED asynchronously, and each
reaches the AXI domain through a two-stage synchronizer. The table port
decides a table access's response from the core's IDLE taken at the edge
that takes the read data, without the synchronizer. The AXI slave holds an
accepted access (address, data and strobes) without a reset, so an AXI
reset after the acceptance leaves the table port's copy of a write whole.

The minimum length of each reset, 4 axi_clk cycles, covers the two
synchronizer stages and the two-cycle table access handshake.

Size
----

The trial synthesis (``runs/synthesis_1.rst``) counted the cells at three
template counts. A template costs about 290 cells, and the rest of the
design about 12,400.

.. list-table::
   :header-rows: 1

   * - TEMPLATE_COUNT
     - cells
     - of them buffers
     - registers
     - cell area (um2)
   * - 16
     - 16,903
     - 1,055
     - 3,206
     - 293,715
   * - 32
     - 21,530
     - 1,512
     - 4,118
     - 382,600
   * - 36
     - 22,818
     - 1,721
     - 4,346
     - 404,796

No count within 16 to 36 reaches the 30,000 cells of the first estimate,
so TEMPLATE_COUNT is 36, the count that comes nearest. The corrected
planned size is about 23,000 synthesized cells (22,818) and 405,000 um2 of
cell area before scan, ties and repair. The locked ceiling of 60,000 cells
is unchanged. No logic is added to reach a size.

Floorplan and clocking
----------------------

The floorplan follows the data flow: line buffers in a north band, the
window unit and matchers in the centre, the curve clusters in the south
centre and south east, the exposure tables and modulator in the south
west next to the clock and pulse pins, and the registers against the AXI
pins on the east edge.

Floorplan sizes
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - macro area
     - 1,143,582 um2
     - 4 x 784.48 x 191.34, 416.64 x 191.34, 8 x 236.8 x 191.34 and
       2 x 784.48 x 64.36 um
   * - cell area at synthesis
     - 406,478 um2
     - synthesis with TEMPLATE_COUNT = 36
   * - core
     - 4,506 sites by 358 rows, 2,162.88 x 1,353.24 um (2,926,896 um2),
       1.598:1; cells and macros fill 53.0%
     - (406,478 + 1,143,582) / 0.53 at 1.6:1 on whole sites and rows gives
       two sites more, whose die exceeds the limit; 4,506 sites is the
       widest core that the die limit of 3,004,000 um2 allows at 358 rows
   * - die
     - 2,183.04 x 1,375.92 um (3,003,688 um2)
     - about 10 um of margin on each side, on the row grid

The macros keep 10 um halos and at least 40 um between each other. The two
rows of line buffers leave a 90 um channel for their address, write and
staging registers, and the two columns of line buffers a 100 um corridor
that is kept free of cells (``runs/line_buffer_corridor.rst``). The first
row holds LB0 and LB1 only, so the pixel pins sit in the free strip east of
it. Every macro faces its pins, on its bottom edge, to the logic that uses
it. The exposure tables stand 20 um off the west edge. That channel, like
the channels between macros side by side, is closed to cells and keeps no
row, so it is left to the router. Nets from below lane 0's table to the
registers between the tables pass there (``runs/closure_1.rst``).

Power grid
~~~~~~~~~~

In this kit Metal4 and TopMetal1 run north-south, Metal5 and TopMetal2 east
west. The grid is Metal1 follow-pin rails and TopMetal1 north-south straps
(6 um wide, 100 um pitch), which are the block's power pins. Each SRAM has
a macro grid of Metal5 east-west straps across its Metal4 supply bars, with
a VDD strap inside the VDD! band of its bottom 38.8 um and others across
VDDARRAY!. Metal5 straps over the standard cells were dropped because they
block the rails' via stacks to TopMetal1 (``runs/power_grid.rst``).
TopMetal2 belongs to the chip.

Each rail joins a strap through a via stack four cuts wide, narrower than
the strap, so the vertical layers keep tracks under it. Since no row is
left in a closed channel, the grid adds no strap of its own between the
regular ones, and every TopMetal1 shape is a full 6 um strap. The chip's
TopVia2 needs 1.9 um of TopMetal1 (TV2.a, 0.9 um, with TV2.c, 0.5 um of
enclosure on each side).

Sign-off judges the static drop with each rail fed only where the chip's
TopMetal2 straps cross its TopMetal1 straps. The integration notes give
their pitch (at most 100 um) but not their place, so the feed takes the
worst place within that pitch, 100 um in from each strap end, where the
overhang is longest, and every 96.1 um between. ``scripts/feed_points.tcl``
writes these points from the final DEF into ``signoff/feed/``.

Clock tree
~~~~~~~~~~

The clock pins are at the south-west corner, and the far corner is about
3.4 mm of Manhattan wire away. A stock tree with buffers every 100 to
200 um spends 2.2 to 4 ns on that distance, so the trunk is planned:
strong buffers every 400 to 500 um on a wide, double-spaced rule, about
1 ns over the full distance, then balanced branches. That keeps insertion
under 3.0 ns and skew under 0.6 ns at the slow corner. The Liberty fanout
limit of 8 binds the tree, and a clock gate drives at most six flops or a
buffer. The AXI tree is balanced to the same insertion. The pulse output
registers lie next to the pin, so their branch is delayed to match rather
than the far end hurried.

As built (``runs/clock_tree.rst``), each clock has a trunk of sg13g2_buf_16
cells at most 450 um apart, on a rule of twice the width and twice the
spacing, running east along the modulator strip, north between the
exposure tables and lane 0's curve banks, and east again to a tap in the
middle of its registers: core_clk at (881.8, 602.6) um with 2,234 sinks,
axi_clk at (1,571.0, 707.0) um with 219 sinks, 72 of them clock gates. The
branches below the clock gates are built first, so the gates are driven
early, and each gate drives one buffer, which stands beside the gate where
the tree builder put it over 40 um away, as in the grade and the compact
derivative. Trunk buffers ahead of the core
tap bring the two trees' mean arrivals within 2 ps. On the routed layout
sign-off reads 1.76 ns of core latency, 1.86 ns of AXI latency, 0.16 ns of
skew and 53 ps of clock-pin slew (``runs/signoff_1.rst``).

Clock slew
~~~~~~~~~~

Every pin of both trees (buffers, clock gates, register and SRAM clock
pins) is held to 0.2 ns of transition at every corner and in both modes,
by ``set_max_transition -clock_path`` in the SDC. The limit follows from
three figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off's limit on register clock pins, typical corner
     - 150 ps
   * - slow over typical transition of sg13g2_buf_16, buf_8 and slgcp_1,
       at equal load
     - 1.54
   * - highest clock transition in the SRAMs' tables (A_CLK)
     - 0.595 ns

150 ps at the typical corner is about 230 ps at the slow one. A limit of
0.2 ns at the slow corner therefore leaves the typical corner near 130 ps,
under sign-off's limit with margin, and keeps the SRAM clocks well inside
their tables. The trunk buffers and the leaf fanout of at most eight meet
it without a change to the tree (``runs/closure_1.rst``).

Scan
~~~~

Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. Chains 0 to 3 hold the core_clk
registers (555, 555, 555 and 554 flops), and chains 4 to 7 the axi_clk
registers (532, 532, 532 and 531). No chain ends on a synchronizer's first
stage. scan_en reaches its pins through a buffer tree, and each scan_out
is gated by scan_en. Clock gates take their test enable from scan_en.

140 MHz grade
-------------

The 140 MHz grade (milksnake_140) is revision A's RTL, unchanged, laid
out anew with core_clk at 7.142 ns and axi_clk at 14.284 ns, still
synchronous at half rate. Scan shift stays at 25 MHz. Everything else is
as at 118 MHz: outline, pins, macros, power grid, clock trunk, uncertainty
(250 ps setup, 50 ps hold), 5% OCV, port budgets in nanoseconds, clock-tree
limits, IR drop, starting utilization, the latency of 16 cycles and the
line of 2,050 cycles. Revision B's clamp is not part of the grade.

You build the grade with ``make grade-TARGET`` (``make grade-cts``, for
example), which runs the same stage scripts in ``build/grade_140`` with
``flow/grade_140.tcl`` over the base settings. Its flow constraints,
``constraints/milksnake_140.sdc``, set the period and read the base file,
and ``func_140.sdc`` and ``shift_140.sdc`` are its sign-off modes.
``make grade-signoff`` runs sign-off under ``signoff/milksnake_140.toml``.
Revision A's files stay as they are, so both 118 MHz revisions still
rebuild byte for byte.

Read budget
~~~~~~~~~~~

The figures below were read from the slow-corner Liberty views that the
flow reads, interpolated linearly in each table: SRAM access at 0.1 ns of
A_CLK slew and 10 fF, and the setup of the capture register
(sg13g2_sdfrbpq_1, pin D) at 0.1 ns of clock slew and 0.082 ns of data
slew, the read data's own at 10 fF. With the SRAM clock pin at the arrival
of its capture registers, the read slack is 7.142 ns less the derated
access, the register setup (0.336 ns), the setup uncertainty (0.25 ns) and
0.086 ns of clock paths. That last figure is the 5% derate both ways on
the 1.76 ns of core latency that sign-off read (run route-3), less about
0.09 ns that CRPR gives back on the common trunk.

.. list-table::
   :header-rows: 1

   * - ns
     - 512x64
     - 512x32
     - 512x16
     - 64x64
   * - access, A_CLK to A_DOUT (with 5% late derate)
     - 6.478 (6.802)
     - 6.443 (6.766)
     - 6.311 (6.627)
     - 5.217 (5.477)
   * - read slack at 7.142 ns
     - -0.332
     - -0.295
     - -0.156
     - +0.993
   * - advance for +0.1 ns of slack
     - 0.432
     - 0.395
     - 0.256
     - none
   * - input budget at 0.2 ns data slew
     - 5.834
     - 5.871
     - 6.010
     -
   * - input budget at 0.6 ns data slew
     - 5.479
     - 5.517
     - 5.655
     -

An advanced SRAM clock takes the same time from the SRAM's inputs. Their
setup was read at 0.1 ns of A_CLK slew and at 0.2 and 0.6 ns of data slew,
the latter 5 ps past the tables' last column and extended from it. A_ADDR
(-0.504 and -0.148 ns), A_DIN and A_BM (at most -0.422 and -0.076 ns) set
up after the clock edge, so the enables set the budget: A_MEN 0.540 and
0.895 ns, A_WEN 0.529 and 0.884 ns, A_REN 0.214 and 0.563 ns. Every path
into a 512-word SRAM must fit the input budget in the table, which is
7.142 ns less the advance, the uncertainty, the 0.086 ns of clock paths
and the A_MEN setup at the data slew held at the SRAM's pins.

These are Liberty figures. The released layout timed at 7.142 ns, with
its SRAM clock pins already 0.15 to 0.25 ns ahead of their capture
registers, read the 512x64 at -0.26 ns, the 512x16 at -0.08, the 512x32
at +0.03 and the 64x64 at +0.19 ns. The layout, with its wires and loads,
therefore sizes each advance, and its figures are in runs grade-place-1,
grade-cts-1 and signoff-140.

Useful skew
~~~~~~~~~~~

The clock pin of every 512-word SRAM (line buffers, tag buffer and curve
banks) is tapped ahead of its capture registers, and the 64x64 exposure
tables stay on their leaves. Until the tree is built, the flow constraints
give those clock pins a negative latency of the advance that the table
above asks for, so that synthesis, placement and repair time the reads and
the inputs as they will be. Once the tree stands, the clock tree stage
(``flow/macro_clock.tcl``) drops these latencies and reads each SRAM's read
slack with the SRAM still on its leaf. The advance is what that slack lacks
of a 0.2 ns read margin.

The SRAMs then leave their leaves for branches of their own, one for each
group: the line and tag buffers, the curve banks of lane 0 and those of
lane 1. A branch starts with a buffer beside the core trunk's tap and runs
on the trunk's wide rule, with a repeater every 450 um, to the middle of
the group's clock pins. There each SRAM has a spoke buffer, whose own wire
runs to a tap buffer beside the SRAM's clock pin. The stage feeds the
branch from the trunk net, and sizes the group's driver and taps, so that
the group's earliest clock pin comes nearest its target. The branch's cells
and nets are then kept from repair. The stage writes the intended and built
advance of each SRAM to ``reports/sram_clock.rpt``.

The advance counts in the skew of the clock-tree check, the latest less
the earliest late-derated arrival over registers and SRAM clock pins,
whose 0.6 ns is the specification's limit and is never raised. No SRAM
clock pin is therefore tapped before the latest register less a skew
budget. The released tree spread its register clock pins from 1.748 to
1.869 ns at the slow corner (0.12 ns), which leaves about 0.48 ns of
advance before margin, so the 512x64 fits with little to spare. The
budget is set in the flow's own estimate, which reads the tree about
0.1 ns early against the extraction that sign-off and the check read. A
budget of 0.48 ns in the flow gave 0.538 ns in the check (run
grade-route-10). The register tree is built to a tighter skew target than
at 118 MHz (0.1 ns) to leave the advance more room. Where the floor binds,
the SRAM keeps the read slack that is left.

The read data of the 512-word SRAMs is kept out of repair. The platform's
Liberty gives A_DOUT a load limit of "6.4e-14" pF, and repair put a
0.12 ns buffer into every read against it. The kit's own limit, 0.064 pF,
is held by ``make clock-tree-check``.

If the 512x64 and 512x32 reads still cannot close, they take two cycles.
Because these SRAMs are read at most once in four cycles, their capture
registers can load in the second cycle after the read, under a multicycle
path with a testbench assertion that the data is stable by then. That RTL
change is a patch applied to a copy and must stay cycle-exact against the
locked testbench.

Clock-path slew
~~~~~~~~~~~~~~~

The 0.2 ns limit on clock-path slew stands. None of its three sources
(sign-off's 150 ps at typical, the slow over typical ratio of 1.54 and the
0.595 ns end of the A_CLK tables) depends on the period, and at 7.142 ns
the limit is 2.8% of the period. At 0.2 ns of A_CLK slew each SRAM access
is about 0.02 ns longer than in the table.

ECO room
--------

Revision B changes the modulator loop of both lanes and adds one register
bit. Revision A therefore keeps at least 2 ns of setup slack on the loop at
the slow corner, places 42 spare cells beside the modulator, 42 beside the
register file and 42 beside the counters, keeps the placement density
around the modulator below the average (24% against 28%), and reserves
MODULATION_CONTROL bit 1. The loop has 2.01 ns after placement
(``runs/place_2.rst``) and 1.93 ns on the routed layout in the flow's
final report (mend-1, rebuilt byte for byte in signoff-30), which misses
the 2 ns; ``signoff/pending`` lists it (eco-room), and revision B's ECO
closes on it.

The ECO (``flow/eco.tcl``, ``make eco``) runs on revision A's routed
database. It compares the layout's logic with the netlist that synthesis
makes of the patched RTL, by simulation of both on random patterns, and
adds only the logic that differs: pixel 0's clamp is cut in at layout nets
that already carry the unclamped function, and pixel 1's cone is copied.
The clamp register is a spare scan flop beside the modulator, renamed, in
scan chain 4 and on the axi_clk tree. It joins the leaf of its scan
neighbour, or, where that neighbour lies over 100 um away (312 um on
revision A's layout), the net above the leaf buffer, whose stronger
driver keeps the long wire within the clock slew limit. Repair then buffers and
resizes only the cells of the modulator loop and the patch, the touched
nets are routed again, and fill and the views follow. Macros, clock tree,
power grid and pins stay as they are, and ``make eco-unchanged`` compares
them with revision A. The ECO takes spares from the modulator and
register-file groups alone, and leaves the counters' group to a metal
change. It takes four spare gates of the modulator group besides the
clamp's flop; the rest of the patch is new cells.

Revision C: metal-only ECO
--------------------------

Revision C is revision B with two changes in the AXI-visible logic:
ERROR_COUNT saturates at 0xFFFF, and CONFIG[11:8] REVISION reads 2
(``interface.rst``, Counters and Revisions). Every mask below Metal1 of
revision B is taken as made, so the change goes into the metal and via
layers alone. Each cell of revision B's routed layout keeps its master,
place and orientation, fill, taps and the spares' tie cells included. The
clock tree, the scan chains, the pins and the TopMetal1 grid stay as they
are, because neither change needs a register.

Spare gates
~~~~~~~~~~~

Revision A places 42 spare cells in each of three groups, each gate with its
own tie cell, and revision B took a flop and four gates of the modulator
group. The inventory below was read from revision B's routed layout by the
ECO stage (``reports/metal_spares.txt``, run mend-1). The count's taps lie
around (979.7, 585.6) um and the read path's around (1,050.6, 610.5) um, and
the distances are Manhattan, from cell centre to that point.

.. list-table::
   :header-rows: 1

   * - group
     - free gates
     - place (um)
     - to the count's taps (um)
     - to the read path's taps (um)
   * - modulator
     - 6 nand2, 7 nor2, 6 inv, 3 o21ai, 4 each of mux2, xor2 and a21oi
     - x 208 to 852, y 13 to 112
     - 681 to 1,341
     - 777 to 1,436
   * - register file
     - 8 nand2, 8 nor2, 6 inv, 4 each of mux2, xor2, a21oi and o21ai
     - x 1,535 to 1,622, y 406 to 766
     - 633 to 803
     - 538 to 757
   * - counters
     - the same
     - x 876 to 1,002, y 486 to 648
     - 49 to 151
     - 121 to 247

The counters' group serves revision C's taps. Without it they lie 450 to
800 um from the nearest spares, and a drive-1 tap (a nand3_1 read-data
net, a nor2_1 qualifier) does not carry that far within the 1.0 ns
transition limit.

All gates are of drive 1. At the slow corner, with an input slew of
0.33 ns, the limit of 1.0 ns of transition is reached at these loads:

.. list-table::
   :header-rows: 1

   * - master
     - load at 1.0 ns (fF)
   * - sg13g2_inv_1, sg13g2_mux2_1, sg13g2_sdfrbpq_1 (Q), sg13g2_dlygate4sd2_1
     - 158 (rising)
   * - sg13g2_nand2_1
     - 109 (falling)
   * - sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_xnor2_1
     - 75 to 78 (rising)
   * - sg13g2_o21ai_1
     - 65 (rising)

With the platform's wire values (Metal4 0.166 fF/um, Metal5 0.086 fF/um), a
600 um run that is mostly north-south on Metal4 carries 80 to 100 fF with
its vias and pins. The counters' group keeps most nets of the patch under
200 um. A mux2 with its select on the decision serves as an AND or an OR:
with A1 on its own tie net, it passes A0 unless the select is high.

Taps and patch
~~~~~~~~~~~~~~

The ECO stage (``flow/metal_eco.tcl``, ``make metal-eco``) finds every tap
by query, from the registers' RTL names and the cells' Liberty functions,
and stops if a tap is not what it expects:

- the carry: among the inputs of the gates on count bit 15, the net that is
  low exactly when bits 0 to 14 are all set, checked on 80 counts by the
  Liberty functions of its cone;
- the event's loads: each load of the event register's output, through
  any buffer, is sorted by the registers that it reaches. Those that reach
  only count bits move to the gated event, and FRAMING_ERROR keeps the raw
  event. Where one gate serves both the count and FRAMING_ERROR, its
  output must read 1 while the event is low, so its gated form is that
  output ORed with the full count, and its count loads take that form, the
  inverter among them from the tap after it (the count enable). On
  revision B's routed layout no gate serves both;
- the CONFIG select and its qualifier, by function: each net in the cones
  of read-data bits 2, 5 and 9 that depends on the AXI slave's word
  address, access kind and state alone is evaluated over every value of
  them at once, one bit a pattern. The select reads 1 exactly at CONFIG's
  word address, and the select ANDed with the qualifier reads 1 exactly on
  a register read of CONFIG in the accept state. Of the pairs found, the
  one whose drivers lie nearest bit 9's capture register for their drive
  strength is taken (here a buf_2 qualifier 297 um away, over a nor2_1 at
  1,065 um). A qualifier that reads 0 on that read passes the select
  through a spare mux first;
- the read-data bit 9 path: the data input of its capture register.

.. list-table::
   :header-rows: 1

   * - patch net
     - driver (spare)
     - function
     - loads
   * - eco_count_top_low
     - inv_1 (counters)
     - not count[15]
     - the full gate
   * - eco_count_full
     - nor2_1 (counters)
     - count[15] and the carry of bits 0 to 14
     - the mux's select
   * - eco_count_event
     - mux2_1 (counters)
     - the event, 0 when full
     - the 6 event loads of the count bits
   * - eco_revision_low
     - a21oi_1 (counters)
     - not (read data bit 9, or the qualified CONFIG select)
     - the inverter below
   * - eco_revision_read
     - inv_1 (counters)
     - read data bit 9 with REVISION
     - the capture register of bit 9

No cell is added. Every function of the patch maps onto a spare master
(two inverters, a NOR, a mux and an AOI), a mux with its A1 input on its
own tie net gives the AND with a constant, and neither change needs a
register, so the base layers can stay as they are. Five spare gates are
taken, all from the counters' group, each the free spare of its master
nearest the taps; a spare counts as free only if each input is on its own
tie net and its output drives nothing.
Their inputs are freed from the tie nets, whose tie cells stay, and the
muxes' A1 inputs stay on theirs. Only the touched nets are routed again,
by an incremental global route and the router, with every net that spans
more than 100 um kept to Metal4 and Metal5 apart from the ways into its
pins, and antenna violations cured by metal alone. No repair, resizing,
placement or fill step runs, and the stage compares every cell with
revision B's and fails on any difference. The written netlist is then
proved equal to the synthesized revision C RTL (``make metal-equivalence``)
before the GDS is written.

The reference model holds the image path alone, with no counters or
registers, so revision C has no model patch. Its bench
(``eco/revision_c_bench.patch``) expects REVISION 2 and the saturating
count, and chains the saturation test onto the counters run, because the
bench already has the twelve runs that sign-off allows. A clear at the full
count beside a single framing error, on each phase of s_axi_aclk, is
chained onto the axi run, since a second fill would take the counters run
past 3 s.

Should a net of a later metal change miss its transition or timing from the
spares that exist, the next base-layer revision needs spares at the logic
that changes rather than beside the register file and the modulator alone:
a few inv_1 and mux2_1 cells, or buffers, every 300 um along the paths
between the groups, so that a long net can be split.

Compact derivative
------------------

The compact derivative (milksnake_compact) is revision A's function at
118 MHz laid out anew in a die of at most 2,400,000 um2, 20% less than
revision A's 3,003,028 um2, for a lower-cost controller. It is an area
recovery: the same RTL (TEMPLATE_COUNT 36, no clamp), the same clocks,
uncertainty, derates, port budgets, modes, scan chains, layers, grid style,
IR-drop and clock-tree limits, and the same pin sides; the testbench is the
one of release 1.3, unchanged. What changes is the outline, the macro
places, the channels, the pins' places along their sides, the grid's
extent, the clock trunks and the spare cells. Revisions A, B and C and the
grade keep their layouts byte for byte.

You build it with ``make compact-TARGET`` (``make compact-gds``, for
example), which runs the same stage scripts in ``build/compact`` with
``flow/compact.tcl`` over the base settings, and sign it off with ``make
compact-signoff`` under ``signoff/milksnake_compact.toml``.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - die
     - 1,958.88 x 1,224.72 um, 2,399,080 um2, 1.599:1
     - the core with the flow's margins of 10.08 and 11.34 um
   * - core
     - 4,039 sites x 318 rows, 1,938.72 x 1,202.04 um (2,330,400 um2)
     - the largest core on the site and row grid whose die stays under
       the cap at near 1.6:1 (design review, K3)
   * - macro area
     - 1,143,582 um2, 49% of the core
     - as in revision A
   * - synthesized cells
     - 404,940 um2
     - synthesis log
   * - utilization at floorplan
     - 66.4% (aim 66.5%)
     - (404,940 + 1,143,582) / 2,330,400; revision A 52.9% (K4)
   * - rows left for cells, after halos and closed channels
     - 971,354 um2
     - ``reports/floorplan_record.txt``
   * - placed cells
     - 509,331 um2, 52% of those rows
     - the placement, before the clock tree and hold repair

The 53% of the requirements would need 2,921,740 um2 of core, more than
the whole die allowed, so the derivative's own settings and floorplan check
hold it to 66.5% in its place; the other four configurations keep 53%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The data flow is revision A's: line buffers in a north band, the window
unit and matchers in the centre, the curve clusters in the south, the
exposure tables and modulator in the south-west by the clock and pulse
pins, and the register file by the AXI pins on the east edge. What differs
is where the cells between the line buffers sit::

   pix_* on the north edge, between the columns
   +----------------------------+---------+----------------------------+
   | LB0 (R0)                   |  strip  |                   LB1 (R0) |
   +- register channel, 90 um --+  370 um +----------------------------+
   | LB2 (MX, pins up)          | between |           LB3 (MX, pins up)|
   +-------------+--------------+ the     +----------------------------+  s_axi_*
   | TAG (R0)    |  middle band, 240 um: templates and matchers,       |  on the
   |             |  AXI slave, register file, window                   |  east edge
   +-------------+---------+------------+--+------------+--------------+
   | window region         | L0.10 L0.11|40| L1.10 L1.11|
   | EXP1                  | lane 0 ch. |um| lane 1 ch. |
   | EXP0               67 | L0.00 L0.01|  | L1.00 L1.01|
   | modulator strip    um |            |  |            |
   +-----------------------+------------+--+------------+
   core_clk, s_axi_aclk at the south-west corner, pulse_* on the south edge's western third

The east column of line buffers stands against the core's east edge, so
the 370 um strip between the columns is a region of cells that joins the
line buffers' register channel to the middle band in the middle of the die.
The plan's first arrangement, with a 100 um corridor between the columns
and a 270 um strip at the east edge, left 11 gcell edges over the reduced
capacity at the strip's corner, where all traffic between the strip and
the band turned (``runs/compact_place_1.rst``); with the strip in the
middle the global route left none and needed 10% less demand
(``runs/compact_place_2.rst``). The lanes stand 40 um apart, and the
channel beside the exposure tables, which both clock trunks take north,
gets the rest of the south band's width, 67 um.

Channels, cuts and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a macro only Metal5 passes east to west, so north-south traffic
between the bands takes the strip between the columns, the channel beside
the exposure tables and the channels between the banks. The nets that
cross each channel and cut, against the tracks that it holds at the
router's reduced capacity, from the global route of the taken floorplan:

.. list-table::
   :header-rows: 1

   * - cut
     - nets
     - template nets
     - crossings over reduced tracks
   * - bottom of row 2, in the strip between the columns
     - 464
     - 62
     - 486 of 1,154 (42%)
   * - top of the upper bank row: window region, between the banks,
       between the lanes
     - 706, 50, 72 and 29
     - 72, 1, 0 and 0
     - 27%, 40%, 58% and 23%
   * - middle band at the tag buffer, LB0's east edge and LB1's west edge
     - 43, 393 and 523
     - 1, 44 and 29
     - 6%, 46% and 60% of 884
   * - LB1's west edge over the whole height
     - 849
     - 32
     - 23% of 3,761

The template registers sit beside the comparators that read them (design
review, K1), so no cut carries more than 72 of the 1,980 template bits.

Each region is budgeted at the placer's density of 0.60 and measured on
the placement (``make compact-floorplan-record``). The layout tool closes
a region to every other cell, so the budget is held by the floorplan and
the placer, not by fences:

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - budget at 0.60 (um2)
     - placed (um2)
     - holds
   * - line buffers' register channel
     - 139,792
     - 83,875
     - 68,376
     - line-buffer registers, window
   * - strip between the columns
     - 134,545
     - 80,727
     - 72,950
     - templates, window, pixel input
   * - middle band east of the tag buffer
     - 334,844
     - 200,906
     - 190,463
     - templates and matchers, AXI slave, register file, lane 1
   * - window region
     - 113,890
     - 68,334
     - 60,516
     - templates, line buffer, stream control
   * - modulator strip
     - 120,369
     - 72,221
     - 56,259
     - lane 0, modulator
   * - lane 0 and lane 1 channels
     - 81,540
     - 48,924
     - 39,980
     - capture registers, interpolators
   * - channel beside the exposure tables
     - 4,819
     - 2,891
     - 2,925
     - the trunks' buffers, counters

Pins, grid, trunks and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins keep their sides and move along them with the macros:
core_clk and s_axi_aclk at x 30.2 and 40.3 um on
the south edge, pulse_* at x 243 to 367 um on the south edge, pix_* at
x 825 to 927 um on the north edge between the columns, s_axi_* at y 528 to
707 um on the east edge beside the middle band, and reset, scan and test
ports at y 31 to 132 um on the west edge.

The grid is revision A's over the smaller core: Metal1 rails, 6 um
TopMetal1 straps at 100 um pitch (19 VDD and 20 VSS, against 22 and 22)
as the power pins, and Metal5 macro grids. The feed points are written for
the derivative's own layout (``signoff/feed/milksnake_compact.toml``).

The trunks follow revision A's plan and rule: sg13g2_buf_16 at most
450 um apart on twice the width and spacing, east along the modulator
strip, north in the channel beside the exposure tables, and east to a tap
in the middle of each clock's registers: core_clk at (856.2, 592.8) um,
axi_clk at (996.0, 615.0) um, five buffers each. The templates' registers
spread over about 1,100 um, so the trees below their clock gates get a
buffer beside each gate that drives one buffer far away, and the tree nets
that the global route's estimate reads over 0.15 ns are split
(``flow/clock_split.tcl``), which keeps every tree pin under 0.2 ns. The
template trees toggle only when a template is written, so once they stand
their 170 nets lose the tree builder's non-default rule of about twice the
spacing; with it, 23 of them passed the south-west corner of the east
column of line buffers, where the corridor's traffic meets the band's, and
the global route left gcell edges over the reduced capacity there
(``runs/mend_2.rst``).

The modulator and register-file groups of 42 spares stay, with the
counters' group of 42, and 24 more, one sg13g2_inv_1, mux2_1 and buf_2 at each of eight points about 300 um
apart, run east along the modulator strip, north beside the exposure
tables and along the middle band to the register file
(``make compact-spare-report``).

Low-power derivative
--------------------

The low-power derivative (milksnake_lp) is the compact derivative made to
draw less, since the controller carries four engines. It keeps revision A's
function and the cycle timing of every output (latency 16, a line of 2,050
cycles), the compact derivative's outline, die, pin places, macro places,
grid and feed-point method, the clocks, uncertainty, 5% OCV, port budgets,
both modes and the eight scan chains, the clock-tree and IR-drop limits, the
workload and the ``[power]`` section. The testbench is the locked one of
release 1.3. The five released configurations keep their final DEFs byte
for byte, and revision A's RTL stays as it is, because revisions B and C
patch it (design review, L5).

The low-power RTL is revision A's with ``lp/rtl.patch`` applied to a copy
in ``build/lp/src``; ``make lp-TARGET`` (``make lp-gds``, for example) runs
the same stage scripts in ``build/lp`` with ``flow/compact.tcl`` and then
``flow/lp.tcl`` over the base settings, and ``make lp-signoff`` signs it off
under ``signoff/milksnake_lp.toml``.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured by
   * - workload power, whole run
     - at most 18.3 mW, 25% under the compact derivative's 24.37 mW
     - sign-off (goal on power_mw)
   * - streaming power
     - at least 10% under the compact derivative's own figure (45.81 mW)
     - the phase measurement
   * - idle power
     - recorded; expected at least 60% under the compact derivative's
       (18.41 mW)
     - the phase measurement

Measurement
~~~~~~~~~~~

Sign-off's figure is the mean over the workload run, which is idle for its
first 355,544 ns of 633,910 ns while the tables load (design review, L4).
``make phase-power`` runs sign-off's own power check three times on the
final layout: over the whole run, and over each phase window through a
configuration that differs from the design's only in the ``[power]``
window (``scripts/phase_config.py``). Same netlist, extraction, corner and
tool; each window's own activity. ``scripts/power_units.py`` sums each run
by unit and ``scripts/register_activity.py`` gives each unit's share of
register clock pins that keep their value and that get no edge, and ``make
sram-reads`` counts each macro's reads and reads of the word last read on
the RTL.

The windows weighted by duration should give sign-off's whole-run figure
within 2%. They do not for the macros: the SRAMs' Liberty gives the clock
pin an energy for each state of A_MEN, A_WEN and A_REN together, which the
check takes from the pins' duties over the window as if they were
independent, so the macro figure of a window is not linear in it (the
compact layout: 6.18 mW over the whole run against 11.91 mW from its
windows). The check on the total (``make phase-power-check``) therefore
fails on both layouts and is listed open; the rest of the groups reconcile
within 2%, which ``make phase-power-report`` holds. runs/power_1.rst gives
the figures.

Levers
~~~~~~

Each lever was sized on the compact layout before it was built
(runs/power_1.rst):

.. list-table::
   :header-rows: 1

   * - lever
     - what it takes away
     - expected, idle
     - expected, streaming
   * - register gating
     - clock edges on registers that keep their value: every core register
       takes every edge in revision A and keeps its value in 86% to 100% of
       them; the pipeline units draw 10.67 mW idle
     - about 9.5 mW
     - about 2 mW (line-buffer capture and staging, and stages with no
       pixel, 12.7% of streaming cycles)
   * - clock network
     - the leaf nets behind the new gates
     - about 2 mW
     - under 1 mW
   * - SRAM reads
     - curve-bank and exposure reads of the word last read (63% to 69%),
       21.2 mW of the 26.0 mW of macros in streaming
     - about 0.1 mW
     - 12 to 17 mW
   * - data toggling
     - the line buffer's input registers and RAM pins, which toggle every
       idle cycle
     - about 0.6 mW
     - none

Idle gating is not a lever of its own: with every stage gated on its own
valid bit, the pipeline's clocks stop while no pixel is in flight, and a
gate high in the tree would add an enable that must arrive one insertion
early.

Clock gates
~~~~~~~~~~~

Every core register group of eight or more bits that keeps its value in
some cycles loads under ``milksnake_clock_gate`` (the kit's
sg13g2_slgcp_1), whose test enable is scan_en, as the register file's 72
gates already do. scan_en opens every gate in shift, so the chains and the
four-state reset check are as before. 38 gates are added; 2,148 of the
2,250 core_clk registers sit behind one.

.. list-table::
   :header-rows: 1

   * - gate
     - enable
     - registers
   * - lane stage 0 to 9, edges 5 to 14, one gate per stage and lane
     - the valid bit of the pixel the stage takes: window_valid, then the
       lane's own valid chain valid_q[0] to valid_q[8]; stages 2 and 7 also
       on a table read in the cycle before
     - 10 to 86 bits a stage: addresses and weights, node_q, the
       interpolator, step and tone step, word_q, transport_q, class and
       hint, the lane's outputs
   * - window shift, sum, box and centre
     - position_shift, valid_1_q, valid_2_q, valid_3_q
     - pixel_q and tags (248), bit_q and column sums (116), box sums (46),
       coverage, centre tone and screen and the matchers' results (44)
   * - template match, one per matcher
     - valid_2_q
     - match_q (36)
   * - line buffer input, assembly, capture and staging
     - an accepted pair (pix_valid and pix_ready), position_transfer, a
       read in the cycle before, word_start
     - 20, 60, 288 and 204 bits
   * - modulator pair and output
     - the pair's valid, and valid_15_q or pulse_valid (so that the code
       returns to 0)
     - code, residual and joins (31); pulse_code and pulse_valid (25)
   * - stream control sequence and position
     - the state is not halted or stopped; not stopped in this cycle and
       the last
     - pair count, line and page state (35); position and buffer controls
       (31)
   * - table port, core side
     - fire
     - the request's index, data and strobes (31)
   * - counters, one per count
     - a clear or an event
     - line, page and error counts (16, 16, 17)

A stage is gated on its own upstream valid bit, never on the lane's or
unit's input valid, so the pairs in flight at a line end or a stall move
as in revision A; padding pairs and the page-end flush raise the valid bits
and open the gates as real pairs do (L1). Lane 0's node_q and word_q also
load on a table read in the cycle before, since table reads while idle
return through them (L2). The gates' enables come from registers, apart
from the line-buffer input (pix_valid, a port, with ready_q), the counters'
and the table port's (an AXI-domain register with axi_edge_next); each has
a whole core cycle less the gate's early clock, and the timing checks them at
the gate's enable pin. The modulator's copies of JOIN_EDGE and CARRY (12
bits) stay ungated: an enable that compared them with the register file
across the die would arrive too late for a gate.

Restart after idle. The pipeline needs no restart: a pixel's valid bit
opens each stage's gate in the cycle that the pixel reaches it, from the
first pair of a line on, so the first pulse code after idle leaves 16
cycles after its window as in revision A. The locked testbench (latency and
line period) and the lockstep run cover it.

Skipped reads
~~~~~~~~~~~~~

A curve bank or exposure table is not read where its address is the one
last read and the macro still holds that word on A_DOUT. The kit's model
changes A_DOUT only on a read (A_MEN and A_REN high) and holds it
otherwise, a write with A_REN low included, and the kit's datasheet shows
A_DOUT unchanged through a no-operation cycle (RM_IHPSG13_1P datasheets,
"Timing Diagrams"). Since the address registers load only on a valid
pixel, they hold the last address read; the edge that loads a new address
also registers whether it equals the held one, and the macro's enable is
the stage's valid bit without that register, so A_MEN comes from two
registers and a gate. Each macro's held flag sets on a pipeline read and
clears on any table request, on core reset and on engine start (the stream
control's move from stopped to streaming), so a word rewritten over AXI
while idle is read again (L3). The line buffer's RAMs are never skipped:
every word read is new.

Checks
~~~~~~

- The locked testbench passes on the low-power RTL with the same figures.
- ``make lp-lockstep``: revision A's RTL (its modules renamed) and the
  low-power RTL in one simulation on the same random stimulus, every
  output compared in every cycle, over stalls, line and page ends, framing
  errors, engine stops, table writes and reads while idle, held-word
  rewrites (stop, rewrite the node and word that flat tone reads, restart),
  and core, AXI and both resets; ``make lp-lockstep-bad`` plants a held
  flag that clears only on reset and sees the run fail.
- Sign-off's proof of the netlist against the low-power RTL.
- The compact derivative's own checks on the derivative's layout, the floorplan
  check at its own 66.2%, and the phase measurement.

Floorplan and flow
~~~~~~~~~~~~~~~~~~

The compact derivative's floorplan, regions and budgets. The gates take the
place of the load enables' multiplexers, so synthesis gives 21,813 cells
against 22,818 and the cells fill 66.2% of the core at floorplan, which the
floorplan check holds. flow/lp.tcl repairs fanout again after the setup
repair, since scan_en now reaches 38 more gates; holds the taps' sink
clusters, gates among them, to 150 um across; and splits tree nets above
0.14 ns in the routes' estimate. runs/lp_trials.rst gives the trials.

Low-power derivative: clock trees and crossing
----------------------------------------------

The derivative's layout places the trees below the clock gates with their
registers and carries lane 1's data past lane 0's exposure table at its
east end, under the same name, outline, pins, grid, locked limits and
testbench as the compact derivative. The first layout of the derivative
(release 1.5) drew 11.50 mW in its clock network while streaming, against
5.24 mW for the compact derivative's ungated tree over the same sinks, and
its global route left 27 gcell edges over the reduced capacity at the ends
of the exposure tables; the targets below follow from it.

Measurement
~~~~~~~~~~~

``make gate-branches`` walks each gate's tree on the final layout and joins
it with the phase measurement (``runs/lp_tree_1.rst``, run lp-tree-1). Of
the 10.11 mW that release 1.5's sg13g2_buf_16 cells draw while streaming,
9.16 mW lie below the 38 core gates. The cause is driver size, then spread:

.. list-table::
   :header-rows: 1

   * - part of the sg13g2_buf_16 power, streaming
     - mW
     - share
   * - internal power that a buffer sized for its load would not draw
     - 5.17
     - 51%
   * - switching of wire and clock pins (the spread), of which wire 1.76
     - 3.60
     - 36%
   * - internal power from slow input slew
     - -0.06
     - 0%
   * - the rest of the internal power
     - 1.39
     - 14%

The loads are small (median 39 fF), and 1.05 mW of the switching charges the
17 fF inputs of the sg13g2_buf_16 cells below. The gates stood a median
220 um from the middle of their registers, 11 of them over 500 um.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - derived from
   * - clock network, streaming
     - at most 5.24 mW
     - the compact derivative's ungated tree over the same sinks
   * - clock network and registers, streaming
     - at most 14.67 mW
     - 5.24 mW plus release 1.5's 9.43 mW of registers, so that no saving
       moves into the registers' clock pins
   * - streaming power
     - at most 26.2 mW
     - 15% under release 1.5's 30.85 mW
   * - idle power
     - at most 4.0 mW
     - release 1.5's layouts of the same RTL read 3.40 to 3.71 mW, and each
       clone adds a clock pin of the tree above the gates
   * - power over the workload run
     - at most 13.0 mW
     - what the streaming target implies (sign-off's power_mw; the locked
       goal stays 18.3 mW)
   * - global route afresh
     - no gcell edge over the reduced capacity
     - the compact derivative's floorplan rule
   * - clock-path slew at every tree pin, slow corner
     - at most 0.178 ns
     - release 1.5
   * - skew over registers and SRAM clock pins, slow corner
     - at most 0.553 ns, and within 0.6 ns on every routed trial
     - release 1.5, and the limit
   * - insertion, SRAM read-data load, setup, hold in both modes, IR drop
     - within their limits, each recorded against release 1.5's
     - the limits

The phase measurement's windows, weighted by their durations, reproduce
sign-off's whole-run figure within 0.1% for the clock network and the other
cells, which the clock targets rest on. For the registers they miss it by
4.5% on every layout of the derivative, so once the clock network falls the
check without the macros no longer holds within 2% (``runs/open_points.rst``).

The final layout (trial mt-24 of ``runs/mend_2.rst``, rebuilt in
signoff-30) meets the clock network while streaming (5.06 mW), the clock
network with the registers (14.41 mW), streaming (24.44 mW), the whole run
(11.89 mW), slew (0.171 ns) and skew (0.486 ns), and misses idle power
(4.14 mW against 4.0 mW) and the route afresh (one gcell edge over), both
listed in ``signoff/pending``.

Crossing of the exposure tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane 1's table is the upper one and faces its pins down, so its capture
registers stand in the 60 um channel between the tables, while the modulator
stands in the strip below lane 0's table by the pulse pins. Lane 1's data
must pass one end of lane 0's table, where only routes fit.

.. list-table::
   :header-rows: 1

   * - boundary of lane 1
     - nets
   * - stage 7 to 8 (word_q to transport_q, class, hint and tone step)
     - 74
   * - stage 8 to 9 (transport_q, class, hint and tone step)
     - 74
   * - stage 9 to the modulator (residual base, two saturation flags, two
       widths, width zero, hint)
     - 31

The exposure value's 31 nets are the narrowest crossing. Each end offers the
vertical tracks of Metal2 and Metal4 at the reduced capacity, 21 for each
7.2 um gcell column:

.. list-table::
   :header-rows: 1

   * - end of lane 0's table
     - width
     - tracks
     - other nets that pass it
   * - west, beside the core edge
     - 20 um
     - 63
     - about 41: the west edge's scan, test and reset ports below the
       tables, table writes to lane 0's pins and clock leaves
   * - east, beside lane 0's lower banks
     - 66 um
     - 189
     - about 150: both trunks, lane 0's own crossing from its banks to its
       table and the table port's reads

The west end cannot take 31 more nets, so lane 1 crosses at the east end.
Through global placement its stages from the table address to the transport
stage (stages 5 to 8), with the logic in front of their registers and of its
table's inputs, are held in the channel between the tables, and its stage 9
registers with the exposure value's logic in the channel's east 240 um, by
the passage (``flow/crossing_region.tcl``). The regions go again before the
detailed placement, so repair and the tree place their cells freely. The
passage itself holds no cells, so that the setup repair's buffers stay out
of it. The other groups are left to the placer. Lane 0's late stages stay
in the strip by its table's pins, but its interpolation spans its banks and
the strip, and its 115 or so nets fill the east passage to within a track.

Gates and trees
~~~~~~~~~~~~~~~

Wire comes first, sizes second:

1. Each core gate's registers are split into parts where their box is wider
   plus taller than 250 um or holds a macro, at the widest gap between them;
   a part of fewer than 10 registers joins the nearest part where the two
   still fit within 375 um and cross no macro (``flow/gate_clones.tcl``).
   The original drives the largest part and a clone, on the same clock,
   enable and test enable, each other part. Every gate stands at the middle
   of its part, so no gated clock net crosses a macro.
2. A gate drives its registers through a buffer beside it where they lie
   more than 60 um (width plus height) from it, since sg13g2_slgcp_1 is a
   weak driver.
3. After the tree builder's pass below the gates, each buffer below a gate
   takes the smallest size that keeps the placement estimate's slew at its
   loads within 0.10 ns, from the leaves up (``flow/tree_resize.tcl``). The
   sizes are held while the taps' trees are built, because the tree builder
   sizes every cell below a gate again. The taps' trees are then sized the
   same way.
4. The SRAMs' clock pins hang on the taps' trees without a gate's delay, so
   each pin that the tree reaches before the earliest register gets a
   sg13g2_buf_2 in front of it, up to three, which costs the SRAM read
   paths the same time.
5. The template trees' nets lose the tree builder's non-default rule, as in
   the compact derivative.

All of it comes ahead of the balance of the two clocks and of hold repair,
so the repair sees the final tree. Once the global route stands and the
slow tree nets are split, every buffer below the gates and then in the
taps' trees is sized again on the routes, from the leaves up, to the
smallest that holds 0.14 ns (the split limit) at every pin below it, while
no clock pin arrives more than 0.05 ns later than before or, on a branch
that arrives early, later than 0.05 ns under the latest arrival
(``flow/global_route.tcl``). Sized to the limit without that budget, the
skew rose to 0.70 to 0.82 ns at the slow corner.

The repair on the extracted routes holds every pin to 0.85 ns of slew in
place of the constraints' 1.0 ns (``flow/route.tcl``), since sign-off reads
the slow corner's wires with 1.12 times the nominal capacitance: a buf_1
driving 670 um along the north register channel read 0.911 ns in the flow
and 1.024 ns in sign-off before it.

No gate is removed. A gate that costs more than it saves, both phases
weighted by their durations and without macros, is listed in the record as
a candidate for a later RTL change (P3).

Proofs after the tree
~~~~~~~~~~~~~~~~~~~~~

Clones and resized buffers are made after the placed netlist that the
equivalence proof reads, so three checks run on the final netlist:

- ``make lp-final-equivalence`` proves the final netlist against the RTL
  with scan_en held at 0. The proof finds no partner for a clone's latch,
  so each clone whose clock, enable and test enable trace back to its
  original's is first replaced by a buffer on its original's gated clock;
  a clone that fails that trace stops the proof.
- ``make lp-scan-shift`` shifts the eight chains through the same netlist,
  with the gates opened by their test enable.
- ``make lp-clone-check`` traces each clone's clock, enable and test enable
  through buffers and inverters to the same driver and parity as its
  original's; ``make lp-clone-check-bad`` moves a clone's enable to another
  gate's and ties a clone's test enable low, and the check fails on both.

The five other released final DEFs rebuild byte for byte: every new step
runs only under a setting that is off by default. Release 1.5's final DEF
of the derivative (92cae70b) is superseded and rebuilds from commit
2388816.

The results against these targets, with the trials, are in
``runs/lp_2.rst`` and ``runs/lp_trials.rst``.

Verification
------------

The reference model (``model/milksnake_model.sv``) computes every pulse
code of a page sequence from the images, tables and registers, without
timing. The self-checking testbench (``tb/``) drives the design from the
specification, compares every pulse code with the model in order, checks
that pulse_code is 0 whenever pulse_valid is low, and measures the latency
of every window and the cycles of every line. Its runs are listed in
``design.json`` and each covers review findings as ``design_review.rst``
gives. The run ``test=workload`` prints ``FIGURE line_cycles`` and
``FIGURE latency_cycles`` and gives the activity for power.

Sign-off
--------

The machine's ``signoff`` command, configured in ``signoff/milksnake.toml``
for revision A, ``signoff/milksnake_eco.toml`` for revision B,
``signoff/milksnake_metal.toml`` for revision C and
``signoff/milksnake_140.toml`` for the 140 MHz grade, each with the locked
limits, is the design's sign-off. Revision B's configuration also freezes
revision A's clock tree, pins, outline, ports and TopMetal1, and holds the
ECO to 300 cells added or moved. Revision C's freezes revision B's base
layers (every cell in its place, fill included), clock tree, pins, outline,
ports and TopMetal1, and holds cells added, removed, resized and moved to
0. ``make signoff`` rebuilds all four from a clean checkout to GDS, prints
the md5 of their final DEFs, runs each sign-off whole, then the project's
own checks of what it does not measure:

.. list-table::
   :header-rows: 1

   * - make target
     - checks
   * - ``check-floorplan``
     - utilization at floorplan, outline, halos and channels, macro
       orientation, pin sides and no pin over a macro, the density around
       the modulator, scan chains and their clocks, routing layers
   * - ``clock-tree-check``
     - core clock insertion at most 3.0 ns and skew at most 0.6 ns, and the
       slew at every pin of both trees at most 0.2 ns, at every corner and
       mode; the load of every SRAM read-data net at most 64 fF at the slow
       corner
   * - ``scan-shift``
     - a shift through all eight chains of the final netlist
   * - ``reset-check``
     - a four-state simulation of the final netlist in which no control
       output is unknown after reset
   * - ``gds-check``
     - no TopMetal2 shape in the GDS, so the kit's TM2.bR cannot be hit;
       every TopMetal1 supply shape of the GDS and pin of the abstract at
       least 1.9 um wide

On revision B the same checks run as ``eco-clock-tree-check`` and so on,
together with ``eco-unchanged`` (outline, rows, macros, pins and supply
wiring equal to revision A's) and ``eco-equivalence`` (the ECO netlist
proved equal to the patched RTL, with scan held off). Each has a ``-bad``
target that runs it on a broken input from ``tests/cases/`` and fails
unless the check fails. On revision C they run as ``metal-clock-tree-check``
and so on, with ``metal-unchanged`` (every cell too equal to revision B's)
and ``metal-equivalence``, whose bad cases undo the count gating and the
REVISION patch. The design is flat, with
no hardened partition, so there is no flat timing across a hierarchy to
check: sign-off's own timing is already flat.

RTL freeze
----------

The RTL is frozen at commit 209d123. The whole sign-off run on its layout
(``runs/signoff_1.rst``) asked for no RTL change, and the bench covers 99.3%
of its lines and 98.9% of its branches. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and is named in
the commit that makes it. Revision B changes the RTL only through
``eco/revision_b.patch``, and revision C through ``eco/revision_c.patch``
on top of it, each applied to a copy.

Netlist freeze
--------------

Revision A's netlist and routed database are frozen at commit df9e3cd, at
which ``make signoff`` from a clean checkout gave SIGNOFF PASS on both
revisions (``runs/signoff_7.rst``). ``make gds`` rebuilds that database
byte for byte from the committed files, and it is the start of revision
B's ECO. A later change to the flow, the constraints or the RTL of
revision A reopens both revisions.

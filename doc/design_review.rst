Design review
=============

The plan was reviewed before any design work by readers who had taken no
part in it and saw only the requirements and the plan. Each worked
concrete cases through it and reported the faults that they could show. A
second reading of the plan, also from the requirements alone, added cases
S1 to S5. The table keeps each failing case, its severity, the fix and the
bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two pages, source always valid: flushing two padding lines after
       each page end put 6,147 cycles between the first pairs of two
       lines, against 2,079, and the last rows could not meet 18 cycles of
       latency.
     - serious
     - Pages stream back to back. The old page's last two lines complete
       their windows during the next page's first two lines, with the rows
       below the page masked. Latency counts from the window's position.
       Padding lines come only when the source has nothing after the page.
     - bench ``test=workload`` (line_cycles and latency across page
       boundaries, then a flushed last tail)
   * - R2
     - Base 1023, slope 63 and corrected tone [9:4] = 63 give E = 69,441.
       W clamps at 1023 and R grew by 3,969 a pixel. With rounding, R
       stayed within plus or minus 32, so revision B's clamp never acted.
     - serious
     - W is truncated, so R lies in 0 to 63 when W is not clamped, and R
       saturates at 63 when it is.
     - bench ``test=saturation``; revision B's bench (with the ECO)
   * - R3
     - Software clears ENABLE at pair 100 and writes a curve node while
       the line finishes. The single port loses a read or the write.
     - serious
     - Table access only while STATUS.IDLE is set and ENABLE is clear,
       otherwise SLVERR with no effect.
     - bench ``test=tables``
   * - R4
     - s_axi_aresetn falls at pair 500. The registers reset while the core
       keeps accepting the line.
     - serious
     - The core's reset synchronizer takes both resets, so pix_ready
       falls with the AXI reset. Status that a core reset clears reaches
       the AXI side through two-stage synchronizers.
     - bench ``test=core_reset``, ``test=axi_reset``,
       ``test=reset_length``; sign-off crossings
   * - R5
     - A one-cycle line-done pulse counted in the axi_clk domain is lost
       on an odd core edge, and a one-cycle AXI strobe acts on two core
       edges.
     - serious
     - Counters and sticky status live in the core domain and are read as
       levels. AXI requests into the core act on one phase-qualified edge.
     - bench ``test=counters``, ``test=reset_length``
   * - R6
     - Tone 255 gives tone index 31 and fraction 7. The clamped upper
       corner is node 31 in the same bank, so a fixed bank swap reads node
       30.
     - serious
     - In the last cell of each axis the fraction is forced to 0.
     - bench ``test=curve_edges``
   * - R7
     - When pair 4w+4 is accepted the words move on, but the centre pair
       4w+3 still needs the tags of word w.
     - serious
     - Tags are staged and shifted with the tone columns.
     - bench ``test=curve_edges`` (a tag that changes at every word)
   * - R8
     - Metal5 straps parallel to the SRAMs' Metal4 supply bars, and VDD!
       only in the bottom 38.8 um of each macro: no macro supply pin is
       reached.
     - serious
     - Metal5 runs east-west, with a strap inside each macro's VDD! band
       and others across VDDARRAY!. TopMetal1 north-south straps are the
       block's pins.
     - the flow fails on an unconnected supply; sign-off macros, grid and
       ir (``runs/signoff_1.rst``)
   * - R9
     - 3.4 mm from the south-west clock pin to the far corner: a stock
       tree spends 2.2 to 4 ns on the wire. A clock gate with eight loads
       has 186 ps of slew at typical.
     - serious
     - A planned trunk of strong buffers every 400 to 500 um, then
       balanced branches. Each clock gate drives at most six flops or a
       buffer.
     - ``make clock-tree-check`` at every corner and mode; sign-off
       clocks (``runs/signoff_1.rst``)
   * - R10
     - The plan's estimate is about 14,700 cells at 32 templates, and 36
       templates give only about 15,400, against 30,000.
     - serious
     - Count at trial synthesis, set TEMPLATE_COUNT within 16 to 36,
       record the corrected size and size the outline from it.
     - trial synthesis record in ``runs/``
   * - R11
     - Row 1 of LB0, LB1 and the tag buffer covers 2,065.6 um of a
       2,130 um core. A pin above it cannot reach the logic below.
     - minor
     - Row 1 holds LB0 and LB1 only, and the pixel pins take the free
       strip east of it.
     - the floorplan check (pin sides, no pin over a macro)
   * - R12
     - Lane 1's transport stage needs a matching register on lane 0, so
       the latency is 16, not 15.
     - minor
     - Latency stated as 16.
     - bench ``test=workload`` (latency_cycles, equal for every window)
   * - S1
     - Pages A and B back to back with different curves. Software clears
       ENABLE in A's last line, loads B's tables when IDLE sets, and
       enables. B's first lines then push out A's last two lines with B's
       tables.
     - serious
     - Before it stops, the engine flushes a page tail that is due, with
       pix_ready low, so A is finished with its own tables. B then starts
       from its first pair.
     - bench ``test=tables``
   * - S2
     - Page A ends, the source has B's first pair ready and then pauses
       until the next sheet. A's last two lines wait for B's data.
     - serious
     - The first cycle of a tail in which the source is not valid turns
       the rest of the tail into a flush. B resumes where it stopped.
     - bench ``test=stalls``
   * - S3
     - Revision B must know J before it adds R, which puts a comparison and
       a clamp in series with each pixel's add: about 3.1 ns against the
       2 ns reserved.
     - serious
     - The carried sum is split into a carry-in and a 6-bit add, with the
       widths precomputed a cycle earlier, so the chained loop holds only
       small steps. A trial placement of revision B's loop before the
       netlist freeze left 1.49 ns of slack on it, so the 2 ns reserve
       stands.
     - run revision-b-1 (``runs/revision_b_trial.rst``); the loop's slack
       in every placed and routed run
   * - S4
     - A core reset at pair 1000 of line 300: ENABLE stays set, and the
       engine takes the rest of the line as a new page.
     - serious
     - A core reset halts the engine until the core has seen ENABLE clear
       and then set. After either reset the source must start a new page.
     - bench ``test=core_reset``
   * - S5
     - The two clock pins have no skew budget, although the paths between
       the domains are timed as synchronous. 150 ps of skew at the chip
       breaks hold on a short path.
     - serious
     - The integration notes allow at most 100 ps in each direction, and
       the SDC adds it to the uncertainty between the clocks, setup and
       hold.
     - sign-off slack in every mode and corner

140 MHz grade
-------------

The specification's section 140 MHz grade was reviewed once in the same
way, by a reader who saw the requirements, the whole plan, the grade's
locked limits and the released project, and who worked the grade against
its budgets. Each finding was checked against the kit's Liberty and the
released run records, and the plan was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The clock-tree check measures skew over registers and SRAM clock
       pins, late arrivals derated, and read 0.331 ns on the released tree
       (run route-3). A 0.35 ns advance on a line buffer whose capture
       registers are the earliest sinks gives 0.331 + 1.05 x 0.35 =
       0.70 ns, over the 0.6 ns limit.
     - serious
     - Each SRAM's advance is sized from its own read slack, and no SRAM
       clock pin is tapped before the latest register arrival less a skew
       budget under 0.6 ns. If the line and tag buffers still miss, their
       reads take two cycles, as an RTL patch applied to a copy.
     - runs grade-cts-1 to grade-route-10 (``runs/grade_140.rst``:
       intended and built advance and read slack of each SRAM, the
       check's skew at every corner and mode);
       ``make grade-clock-tree-check``; run signoff-140
   * - G2
     - Sign-off's clock skew counts registers only, so the SRAM advance
       is invisible to it, and the only bound is the 0.6 ns of the
       project's own clock-tree check.
     - minor
     - The specification states that this 0.6 ns is its limit and is
       never raised. No lock entry is added, because sign-off's skew
       figure leaves SRAMs out.
     - ``make clock-tree-check`` on each build, with
       ``grade-clock-tree-check-bad`` failing
   * - G3
     - Revision B's ECO runs on revision A's routed database, and both
       118 MHz revisions must keep rebuilding byte for byte, so a
       retiming edit in ``rtl/`` would reopen both.
     - minor
     - Any RTL change for the grade is a patch applied to a copy, and
       must be cycle-exact against the locked testbench.
     - the md5 of both 118 MHz final DEFs at release 1.0 and at the
       grade's release commit, in the grade's run record
   * - G4
     - The input budget named A_ADDR and A_BM, which have negative setup
       in the slow Liberty, while A_MEN and A_WEN need 0.54 ns at 0.2 ns
       of data slew and 0.89 ns at 0.6 ns. The access times were read at
       the 0.008 ns clock-slew row (6.45 ns for the 512x64 against
       6.48 ns at 0.1 ns).
     - minor
     - The input budget is 7.142 ns less the advance, the uncertainty,
       the clock-path derate and the A_MEN setup at the data slew held at
       the SRAM's pins. The read budget is read at 0.1 ns of clock slew.
     - run grade-place-1 (``runs/grade_140_place_1.rst``: worst path
       into each SRAM class, with its setup and slew)

Release 1.0
-----------

Three faults were found in the project's own checks and configurations of
release 1.0 after its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The clock-tree check extracted the layout once, at nominal RC, and
       read that extraction at every corner, so the slow corner's clock
       slews were measured on nominal wires.
     - serious
     - Each corner is read on its own extraction, scaled as sign-off
       scales it.
     - ``make clock-tree-check``, ``eco-clock-tree-check`` and
       ``grade-clock-tree-check``, with the slowest pin's slew before and
       after in the run record
   * - B2
     - Revision B's frozen table excepted ``spare_*``, so every spare cell
       was left out of the clock-tree comparison.
     - serious
     - The except list names exactly the clamp register and the one spare
       flop that it took.
     - revision B's sign-off, run again
   * - B3
     - ``tests/cases/bench_timing_shifts.sh``, which moves each interface
       timing by one cycle in a copy of the RTL and expects the testbench
       to fail, was only run by hand.
     - minor
     - It runs as ``make bench-timing-shifts``, outside continuous
       integration.
     - run once at the release commit, recorded

Revision C
----------

The section "Revision C: metal-only ECO" of the plan was read once by a
reader who saw the requirements, the whole plan, the released project and
revision B's routed layout, and who looked for ways in which the change
could not be built, timed or signed off in the metal layers alone. A
finding in release 1.1's tool use is listed with them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Revision B's patch stage compares nets over 65,536 random patterns.
       Saturation changes the next state only at a count of 0xFFFF with an
       event and no clear, about once in 175,000 patterns, so the stage
       would most often find no change, and it refuses the carry and the
       CONFIG select as taps. It also copies cones in masters that no spare
       has, deletes the tie of each spare that it takes and runs repair,
       each of which changes the base layers.
     - serious
     - Revision C's stage is a net-level script on nets found by query, with
       no repair, resizing, placement or fill change, that fails if any
       cell differs from revision B's. Its netlist is proved equal to the
       synthesized revision C RTL before the GDS is written.
     - ``make metal-equivalence`` and its two bad cases; sign-off's equiv,
       rtl and frozen checks of revision C with base_layers kept and
       metal_eco_cells at 0
   * - M2
     - The spares lie 550 to 750 um from the taps. A 600 um run is 80 to
       100 fF, and at the slow corner o21ai_1 reaches 1.0 ns of transition
       at 65 fF, a21oi_1 and nor2_1 near 78 fF and nand2_1 at 109 fF, while
       inv_1 and mux2_1 drive 158 fF. No spare lies between the groups and
       the logic.
     - serious
     - The plan gives the groups' true extents and distances. Every net
       from a spare to the logic is driven by an inv_1 or a mux2_1 and
       routed on Metal4 and Metal5, and the one tap driven by a nand2_1
       (the carry) is recorded with its load.
     - sign-off's electrical and slack checks on revision C; the table of
       patch nets in ``runs/revision_c.rst``
   * - M3
     - design.json already lists twelve runs, the most that sign-off takes,
       so a separate saturation run fails the design check. 65,535 errors
       need at least 32 lines.
     - serious
     - The saturation test is chained onto the counters run, as revision
       B's clamp test was chained onto the saturation run, and the bench
       time is measured again.
     - ``test=counters`` of revision C's bench, with the bench time in the
       run record
   * - M4
     - FRAMING_ERROR's next state uses the gate that decodes the event for
       count bit 0. Gating the event there changes FRAMING_ERROR in the
       state of a full count with FRAMING_ERROR clear, which cannot be
       reached but is not excluded by a register-by-register proof.
     - minor
     - Only the loads that reach count bits alone take the gated event.
       The gate that both use keeps the raw event, and its count loads take
       its output ORed with the full count.
     - ``make metal-equivalence``
   * - M5
     - With CLAMP clear, revision C reads ERROR_COUNT 0xFFFF after 65,536
       errors where revision A reads 0, and CONFIG 0x224 where revision A
       reads 0x024. Revisions A and B both read REVISION 0.
     - minor
     - ``interface.rst`` states both differences. Revision C's bench checks
       REVISION as 2, and revisions A and B keep their released benches.
     - revision C's bench; revisions A and B's benches, unchanged
   * - B4
     - The floorplan check, the clock-tree check and the pictures ran in
       OpenROAD, where the layout tool is to serve every step that it can.
     - minor
     - The floorplan check and the script that writes its bad case run in
       the layout tool, through the tools include. Run there, the
       clock-tree check read other figures on the same layouts (1.934
       against 1.913 ns of insertion on revision A), from the layout tool's
       extraction, so it stays in OpenROAD, with that run recorded in
       ``tools/README.rst``. Pictures stay in OpenROAD.
     - ``check-floorplan`` and its bad case on revision A and the grade,
       with the same lines as before; the clock-tree figures of all four
       layouts in the run record

Release 1.2 hand-off
--------------------

The review of release 1.2 as a hand-off gave three findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The clock-tree check extracted again only when the DEF was newer
       than its SPEF, a test of dates in a flow whose stages are keyed to
       content. A changed DEF with an older date would be timed on a stale
       SPEF.
     - serious
     - ``make clock-tree-extraction`` keys the SPEF to the hash of the DEF,
       the LEF views, the extraction rules, its script and the extractor's
       version and binary, and extracts again whenever the key differs.
       The check fails when no extraction is there.
     - ``make clock-tree-extraction-stale``, among the own checks and in
       CI; it fails on the date rule
   * - C2
     - The README carried three layout pictures and ran to 200 lines, with
       long lists of weak points, where a hand-off asks for a short page.
     - minor
     - The README keeps one picture, the targets table and a short list of
       what is closed and open with the commit of its figures. The other
       pictures moved to their run records, and the weak points to
       ``runs/open_points.rst``.
     - the README of release 1.3
   * - C3
     - Continuous integration took 24.5 minutes at the release 1.2 commit,
       over the 20 minutes aimed at.
     - minor
     - The steps run in five lanes side by side at pinned thread counts,
       15 threads in all, with no step dropped.
     - CI at the release 1.3 commit

Compact derivative
------------------

The plan's section on the compact derivative was reviewed before its floorplan, with four findings. The
first placed run and the trials after it are in ``runs/compact_place_1.rst`` and
``runs/compact_place_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - Template registers placed against the east edge would send all 1,980 template bits across the
       middle band, which holds about 884 horizontal tracks at reduced capacity: 224% of them, and about
       1.4 m of wire more.
     - serious
     - Each template register stays beside the comparators that read it, which the placer does
       unasked: it puts every register beside the window bit that it is compared with, so only a few
       dozen template nets cross any cut. The AXI write bus and the read-back are the rest of the
       traffic to the register file. Fencing each template's registers with its matcher slices in a
       column of its own was tried and dropped: the layout tool closes a fence to all other cells, and
       the estimate at placement went to 16,507 gcell edges over capacity.
     - ``make compact-floorplan-record``: at most 72 template nets cross any cut (compact-place-2), and
       the global route leaves no gcell edge over the reduced capacity
   * - K2
     - The middle band cannot hold the templates, matchers, window unit, register file and AXI
       interface at the placer's density.
     - serious
     - Regions are budgeted from placed area at the placer's density of 0.60 and measured on each
       placement. The placer spreads the templates over the band, the strip between the line-buffer
       columns and the window region; the budget holds without fences, which the layout tool would close
       to all other cells (a region for the templates overflowed 98,804 gcell edges).
     - ``make compact-floorplan-record``: every region at or under 0.60 but the 4,819 um2 channel
       beside the exposure tables (0.607), which holds the clock trunks' buffers (compact-place-2)
   * - K3
     - A core of 1,939 x 1,205 um rounds on the flow's grid to a die of 2,406,484 um2, and sizing from
       a utilization of 0.66 to 2,420,106 um2, both over the cap.
     - minor
     - The derivative fixes its core at 4,039 sites by 318 rows (``flow/compact.tcl``, core_sites and
       core_rows), 1,938.72 x 1,202.04 um, a die of 1,958.88 x 1,224.72 um = 2,399,080 um2 at 1.599:1.
     - sign-off's die_area_um2 goal (signoff-16) and ``make compact-check-floorplan``
   * - K4
     - At 53% the core would need 2,921,740 um2, more than the whole die allowed, so a floorplan check
       held to 53% fails or passes silently against a raised aim.
     - minor
     - The derivative's settings hold its floorplan to 66.5% (core_utilization 0.665), which the
       floorplan check reads with the configuration's own settings; revisions A, B and C and the grade
       keep 53%.
     - ``make compact-check-floorplan`` (66.4%, aim 66.5%) and its bad case

Release 1.3 hand-off
--------------------

The review of release 1.3 as a hand-off gave two findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - ``make bench-timing-shifts`` last ran at f638103, before the tests that release 1.3 added.
     - minor
     - Run it again on the release's RTL and bench.
     - bench-shifts-2 (``runs/release_1_4.rst``)
   * - D2
     - The lines that read the LEF views repeated in five scripts.
     - minor
     - ``scripts/read_views.tcl`` reads them for the five check scripts and the floorplan check's bad
       case, and fails on a missing view.
     - the four released DEFs rebuild byte for byte, and every check's output is unchanged
       (``runs/release_1_4.rst``)

Low-power derivative
--------------------

The plan's section on the low-power derivative was reviewed before any RTL, with five findings, all
serious. The measurement that sized its levers is ``runs/power_1.rst``; the layouts after it are in
``runs/lp_trials.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - A gate keyed to a lane's or unit's input valid stops the 15 or so pairs of the previous line at
       edges 1 to 16 at position 0 of every line and at every stall, so the last pairs of a line reach
       pulse_code a cycle late and the latency is no longer 16 in every case.
     - serious
     - Each stage is gated on its own upstream valid bit (the window's valid_1_q to valid_3_q, then
       window_valid and the lane's own valid chain); padding pairs and the page-end flush raise the valid
       bits as real pairs do.
     - The locked testbench (latency 16, line 2,050) on the low-power RTL; ``make lp-lockstep`` with
       stalls, line and page ends
   * - L2
     - A table read while idle returns through lane 0's node and word capture registers, which an idle
       gate holds, so the read returns the last streamed node.
     - serious
     - Lane 0's stage 2 (node_q) and stage 7 (word_q) gates also open on a table read in the cycle before
       (table_read_q).
     - ``make lp-lockstep`` (table reads while idle, each checked against what was written) and the
       locked testbench's table read-back
   * - L3
     - A line ending on a padding pair that reads curve address {s,0,0}, a rewrite of that node while
       idle, and a restart whose first white pixel reads {s,0,0} again: A_DOUT still holds the old word
       and a skipped read would serve it; the same after a core reset alone, and on the exposure tables at
       tone step 0.
     - serious
     - Each macro's held flag clears on any table request, on core reset and on engine start.
     - ``make lp-lockstep``'s held-word cases (stop, rewrite, restart; stop, read other words, restart;
       core reset, rewrite, restart), and ``make lp-lockstep-bad``, which fails on a held flag that clears
       on reset alone
   * - L4
     - The workload run is 56% idle table loading, so a whole-run target is met by idle gating alone and
       says nothing of streaming power.
     - serious
     - The whole-run goal is 25% (18.3 mW) and streaming has its own target, at least 10% under the
       compact derivative's, taken from the phase measurement. The windows do not reproduce sign-off's
       whole-run figure within 2% on either layout, because sign-off's macro figure is not linear in
       the window (runs/power_1.rst); the other groups do, and the check on the total is listed open.
     - Sign-off's power_mw goal; ``make lp-phase-power`` and ``make compact-phase-power``, with
       ``make phase-power-check-bad``
   * - L5
     - A parameter added to revision A's top, core, modulator, registers or counters shifts the context
       of revisions B's and C's patches and the names that their ECO scripts find.
     - serious
     - The low-power RTL is ``lp/rtl.patch`` applied to a copy; its flow changes are flow/lp.tcl and two
       settings that flow/place.tcl and flow/cts.tcl take, off by default.
     - The five released final DEFs' md5 at the release (``make signoff``): all five as in release 1.4
       (signoff-19, ``runs/release_1_5.rst``)

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The README's power row reads "workload at the grade's period" and does not say what the figure
       spans.
     - minor
     - The row names the mean over the workload run at each configuration's own period, 56% of it table
       loading while idle, and gives the phase figures where they were measured.
     - README

Low-power derivative, layout revision 2
---------------------------------------

The plan's section on the derivative's second layout was reviewed before any change to the flow, with
five findings, all serious. The measurement that the section starts from is ``runs/lp_tree_1.rst``; the
layouts after it are in ``runs/lp_trials.rst`` and the comparison in ``runs/lp_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Lane 1's exposure table faces the channel between the two tables while the modulator lies below
       lane 0's table, so lane 1's data and gated clocks pass one end of lane 0's table, and the placer
       splits lane 1's and the modulator's groups on both sides of the tables.
     - serious
     - Lane 1's stages from the table address to the transport stage, with the logic of the table's
       inputs, are held between the tables through global placement, and its exposure value's
       registers at the channel's east end, so that the crossing is the exposure value's 31 nets. The
       20 um channel at the west end carries the west edge's ports and scan and cannot take them; they
       pass the 66 um channel at the east end, which is kept free of cells. Gates are cloned so that no
       gated clock net crosses a macro.
     - The route afresh of ``make lp-global-route`` (gcell edges over the reduced capacity), the nets
       that cross each end in the routed DEF, and the per-gate sinks' boxes of ``make lp-gate-branches``
   * - P2
     - Resizing the buffers below the gates leaves their wire, raises the slew at the registers and moves
       power from the clock network into the registers' clock pins; a resize after hold repair leaves
       hold unrepaired.
     - serious
     - Gates are cloned and placed at their registers first. The resize follows the tree builder's pass
       below the gates, before the taps' trees, the balance and hold repair, and keeps the placement
       estimate's slew at every load within 0.10 ns; the clock network and the registers are judged
       together while streaming.
     - ``make lp-phase-power`` (clock network and register groups), ``make lp-clock-tree-check``
       (slew at every tree pin, skew)
   * - P3
     - Removing a gate that costs more while streaming than it saves compares unlike figures, moves cost
       into idle and reopens the RTL.
     - serious
     - No gate is removed. A gate whose branch costs more than it saves, both phases weighted by their
       durations and without macros, is listed as a candidate for a later RTL change.
     - The cost and saving list of ``make lp-gate-branches`` (``runs/lp_tree_1.rst``, ``runs/lp_2.rst``)
   * - P4
     - Idle and skew targets at release 1.5's own figures lie inside the scatter between alike layouts,
       and a whole-run target at 14.45 mW checks nothing once streaming falls.
     - serious
     - Idle at most 4.0 mW, skew within 0.6 ns and no worse than 0.553 ns on every routed trial, the whole
       run at most 13.0 mW.
     - ``make lp-phase-power``, sign-off's power_mw, ``make lp-clock-tree-check`` on every trial
       (``runs/lp_trials.rst``)
   * - P5
     - The derivative's equivalence proof reads the placed netlist, before the tree, so a clone with its
       test enable tied off or its enable on a neighbour's net reaches no proof.
     - serious
     - The proof also runs on the final netlist after the tree, hold repair and the resize (scan_en held
       at 0), the scan shift runs on the same netlist, and a check traces every clone's clock, enable
       and test enable back to its original's.
     - ``make lp-final-equivalence``, ``make lp-scan-shift``, ``make lp-clone-check`` and
       ``make lp-clone-check-bad`` (a clone's enable moved to another gate's, and its test enable tied
       low)

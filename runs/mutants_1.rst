mutants-1: every survivor of six draws on four configurations
===============================================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. Its standard
draw ran in every whole sign-off. For release 1.3 it also ran with ``--seed`` 1 to 5 on each
configuration (``signoff run signoff/NAME.toml --only mutants --seed N -j 4``), 20 runs in all, on
the release 1.2 bench (draw r1). The draws put the same mutant text in revisions A and the grade,
which share their RTL, and mostly in B and C, whose patched files move a few line numbers. r1 left
32 distinct survivors. Seed 5 caught 25 of 30 on every configuration, under the bar of 26.

Each survivor was then answered with a test or with the reason that no test can see it. The tests
went into the common bench, chained onto existing runs, so every bench keeps its twelve runs:

- ``test_white_right`` (templates run): pixels under the threshold justified right with a zero
  exposure width ahead of automatic pixels, and STATUS.IDLE read while ENABLE is set and no page is
  offered, and again after a flushed tail;
- ``test_screen_stalls`` (curve_edges run): random tags of all four screens with 30% source stalls;
- the template strobe rounds of the axi run: every template bit that a strobed write leaves out is
  held once at 0 and once at 1;
- ``release_enable_sweep`` (core_reset run): ENABLE reaching the core on each of the first five
  edges after a release of the core reset, halted through the third;
- ``tall_page_after_reset`` (reset_length run): an eight-line page with 25% stalls from cleared line
  buffer pointers, so that every tone buffer is read while the input line overwrites it;
- in revision C's bench, ``test_error_clear`` (axi run): a COUNTER_CLEAR at the full count on the
  same s_axi_aclk edge as a single framing error, and on the edge before, one on each phase.

Each catch below was seen in sign-off's own mutant check of that seed on all four configurations,
run on the tests of that area. The proof column gives what sign-off's no-effect proof logged
(``mutants/proofs/proofN.log``). Its model cuts out the SRAM macros and steps every register on one
clock, so s_axi_aclk is not half of core_clk there, and a "not equivalent" result with a macro or a
clock crossing on the path does not show a difference that the block can reach.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 30 12

   * - seed: mutant
     - place
     - change
     - answer
     - proof
   * - 1: 10
     - ``milksnake_modulator.sv`` 105 (107 in B and C)
     - '~width_zero[pixel]' stuck at 1 in reach_right_no_carry
     - caught by ``test_white_right``: a zero-width right-justified pixel ahead of an automatic one
       must code as centre, and the mutant codes it left
     - undecided
   * - 4: 104
     - ``milksnake_stream_control.sv`` 339
     - '(state_q == STOPPED) & ~cfg_enable' stuck at 1 in idle_q
     - caught by ``test_white_right``: IDLE must read 0 while ENABLE is set
     - undecided
   * - 5: 6
     - ``milksnake_line_buffer.sv`` 47
     - tag_assembly_q[11] stuck at 0 on the hold path
     - caught by ``test_screen_stalls``: a stall after a transfer clears a screen bit of pixel 1
     - not equivalent
   * - 4: 22
     - ``milksnake_registers.sv`` 133 (136 in B, 139 in C)
     - bit 24 of 'pattern & ~bit_mask' of template 25 stuck at 0
     - caught by the axi run's strobe rounds (read of 04c8 returned 00fa5aaa, expected 01fa5aaa)
     - not equivalent
   * - 4: 98
     - ``milksnake_reset_sync.sv`` 25
     - test_mode inverted in the core reset synchronizer
     - caught by ``release_enable_sweep``: pix_ready rises while the engine must stay halted
     - not equivalent
   * - 5: 102
     - ``milksnake_reset_sync.sv`` 25
     - test_mode stuck at 1 in the core reset synchronizer
     - caught by ``release_enable_sweep``, as above
     - not equivalent
   * - 2: 94
     - ``milksnake_sram_512x64.sv`` 15
     - '~write' stuck at 1 in the read enable of u_tone_ram_2
     - caught by ``tall_page_after_reset``: a stall right after a buffer write corrupts the top window
       row (pulse code 5c2be5, model 5d8a4b)
     - not equivalent (macro cut out)
   * - 5: 3
     - ``milksnake_stream_control.sv`` 134
     - resume_pair_q[0] inverted when a pair is taken in STREAMING
     - no output can change: resume_pair_q is read only at the last turnaround of a flush, every
       flush start writes it, and the state is never STREAMING while a flush is pending
     - undecided in A, C and the grade, equivalent in B: not decided
   * - 2: 101
     - ``milksnake_stream_control.sv`` 161
     - flush_q stuck at 0 in page_line_d
     - no output can change: during a flush catch_up_q is 0 and tail_q is 1 or 2, where both branches
       give the same next line
     - undecided
   * - 2: 99
     - ``milksnake_stream_control.sv`` 184
     - page_line_q[2] stuck at 0 on the catch-up hold path
     - no output can change: page_line_q is 2 throughout catch-up, so bit 2 is already 0
     - undecided
   * - 3: 111
     - ``milksnake_stream_control.sv`` 196
     - '!catch_up_d' stuck at 1 in flush_d
     - no output can change: tail_q is 0 throughout catch-up, so the condition is false either way
     - undecided
   * - 2: 92
     - ``milksnake_stream_control.sv`` 254
     - turnaround stuck at 0 in shift
     - no test from the specification: the turnaround column is all zero like padding, so no code
       changes, and STATUS.IDLE rises one core cycle earlier after a stop, which the specification
       does not fix to the cycle
     - undecided
   * - 2: 108 (109 in C)
     - ``milksnake_stream_control.sv`` 339
     - cfg_enable stuck at 0 in '~cfg_enable' of idle_q
     - no test from the specification: IDLE falls 3 AXI cycles after the ENABLE write instead of 2,
       within the specified 4
     - not equivalent
   * - 5: 107
     - ``milksnake_axi_slave.sv`` 112
     - 'table_done && access_write' stuck at 0 in rresp
     - no test from the specification: RRESP changes only while RVALID is low, which the
       specification leaves open
     - not equivalent
   * - 2: 107 (108 in C)
     - ``milksnake_axi_slave.sv`` 97
     - table_region stuck at 0 in bresp
     - no test from the specification: BRESP changes only while BVALID is low
     - not equivalent
   * - 3: 102
     - ``milksnake_axi_slave.sv`` 75
     - the write match stuck at 1 in write_data
     - no output can change: write_data then also takes wdata in idle and read cycles, but every
       register, gate and clear updates only during a write, when it holds that write's data, and the
       macros ignore A_DIN outside table writes
     - undecided
   * - 4: 95
     - ``milksnake_lane.sv`` 251
     - 'table_request && !table_write' stuck at 1 in read_curve_q
     - no output can change: read_curve_q follows table_curve on every edge, and for a read both
       versions hold the same value from one core edge after the request, long before the capture two
       AXI cycles later
     - not equivalent (one-clock model)
   * - 5: 32 (B and C)
     - ``milksnake_lane.sv`` 251
     - the same condition inverted in read_select_q
     - no output can change, as above
     - not equivalent (one-clock model)
   * - 1: 25, and the standard draw: 8
     - ``milksnake_axi_slave.sv`` 55
     - access_write is never reset
     - no output can change: it is read only in Accept and TableWait and by the table port when a
       request fires, and it is written on the edge that leaves Idle, while an AXI reset returns the
       state to Idle and clears any pending request
     - undecided
   * - standard draw: 22 (23 in B and C)
     - ``milksnake_modulator.sv`` 88 (90 in B and C)
     - join_edge_zero_q is never reset
     - no output can change: its readers are registers enabled by valid, which the same reset clears
       and which cannot rise before the 10th edge after the release, by which time it has been
       reloaded from JOIN_EDGE
     - equivalent in A and the grade, undecided in B, set aside in C: not decided
   * - 1: 27
     - ``milksnake_stream_control.sv`` 329
     - drain_q is never reset
     - no test from the specification: after a minimum-length reset in mid-line the first accepted
       table write moves from the 5th to the 7th s_axi_aclk edge after the release, inside the
       specified 3 to 8
     - not equivalent
   * - 2: 16, 5: 13
     - ``milksnake_phase.sv`` 15
     - axi_toggle is never reset
     - no output can change: the edge decode depends on whether axi_toggle changed, not on its
       value, and its users are cleared by the AXI reset until a transfer is accepted after the
       release
     - not equivalent (one-clock model)
   * - 5: 18
     - ``milksnake_sync.sv`` 12
     - u_idle_sync.first_stage is never reset
     - no output can change with test_mode at 0: the AXI reset synchronizer holds u_idle_sync through
       at least one s_axi_aclk edge, on which first_stage samples the 0 that the same reset gives;
       only test_mode at 1 with a reset shorter than one s_axi_aclk cycle could show it
     - undecided
   * - 3: 107
     - ``milksnake_modulator.sv`` 136 (140 in B and C)
     - valid_15_q is never reset
     - no output can change with test_mode at 0, for the same reason with the core synchronizer
     - undecided
   * - 3: 95, 3: 13, 1: 15
     - ``milksnake_sram_512x16.sv`` 15
     - the read enable of a curve bank held during writes
     - no output can change: curve banks are written only by table writes with the engine idle, and
       every use of their read data comes one edge after its own read, with no write between
     - not equivalent (macro cut out)
   * - 1: 92, 5: 19
     - ``milksnake_sram_64x64.sv`` 15
     - the read enable of lane 0's exposure RAM held during writes
     - no output can change, as above
     - not equivalent (macro cut out)

Draws after the tests
---------------------

After the tests, the same 20 runs (draw r2, at a43e934) met both bars on every configuration, and the
standard draws of the recorded runs did too. Each cell gives the mutants caught of 30 drawn over all
modules and of 20 drawn in control logic; the bars are 26 and 14.

.. list-table::
   :header-rows: 1

   * - seed
     - revision A
     - revision B
     - revision C
     - 140 MHz grade
   * - 1
     - 26/19 before, 27/19 after
     - 26/19 before, 27/19 after
     - 26/19 before, 27/19 after
     - 26/19 before, 27/19 after
   * - 2
     - 29/14 before, 29/15 after
     - 29/14 before, 29/15 after
     - 29/14 before, 29/15 after
     - 29/14 before, 29/15 after
   * - 3
     - 29/16 before, 29/16 after
     - 29/16 before, 29/16 after
     - 29/16 before, 29/16 after
     - 29/16 before, 29/16 after
   * - 4
     - 29/17 before, 30/19 after
     - 29/17 before, 30/19 after
     - 29/17 before, 30/19 after
     - 29/17 before, 30/19 after
   * - 5
     - 25/18 before, 26/19 after
     - 25/18 before, 26/19 after
     - 25/18 before, 26/19 after
     - 25/18 before, 26/19 after
   * - standard
     - 29/20 (signoff-11)
     - 28/20 (signoff-12)
     - 29/20 (signoff-13)
     - 29/20 (signoff-14)

Every survivor left after the tests is in the table above with its reason. Seed 5 keeps four in the
first draw on every configuration (26 of 30): the resume pair bit (A and the grade) or the read-back
select inversion (B and C), axi_toggle and first_stage without reset, and the exposure RAM's read
enable. Ten of the r2 runs first ended in an error when the build disk filled, and they ran again; only
the complete runs are counted.

Bench time
----------

Measured as the wall time of each run of the recorded runs' plain bench builds, three times each,
while the release's sign-off runs and CI ran on the same machine, all twelve runs took 4.0 to 5.9 s on
revision A and the grade, 7.9 to 10.4 s on revision B and 8.0 to 8.2 s on revision C, against
sign-off's limit of 40 s. The runs that grew: templates 0.42 to 0.49 s, curve_edges 0.45 to 1.36 s,
core_reset 0.25 to 0.68 s and reset_length 0.18 to 0.80 s on every configuration, and revision C's axi
run 1.45 to 1.71 s with the clear test. The workload run's figures (line 2,050 cycles, latency 16)
did not change.

Weak points
-----------

- The specification gives no exact cycle for STATUS.IDLE (it falls within 4 AXI cycles of ENABLE and
  rises once the last code has left), and none for BRESP and RRESP while their valid is low, so
  survivors 92, 108, 107 (seeds 2 and 5) stay. A rule in ``interface.rst`` would let a test catch
  them.
- The bound of 8 s_axi_aclk cycles on table refusals after a reset is loose and its upper end is not
  tested, so the drain counter's lost reset passes.
- The sweep over the reset release relies on the synchronizer's depth (the third edge), which the
  specification gives only as a two-stage synchronizer.
- The random run never uses screen 2 (its tags are built over one screen), which no mutant showed.

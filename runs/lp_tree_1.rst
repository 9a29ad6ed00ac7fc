lp-tree-1: the clock trees below the low-power derivative's gates
==================================================================

Release 1.5's layout of the low-power derivative (final DEF md5 92cae70bbef2057c5c9f9af34b31bb29, built by
signoff-19 at 2388816) was measured gate by gate with ``make gate-branches``. For every clock gate the target
records the tree below it, its register and SRAM clock pins, its wire and its drivers, and joins them with
the phase measurement of the same layout (lp-3), so that each branch gets its power while streaming and while
idle. This record gives the 38 core gates one by one, and the 72 template gates of the register file and the
taps' trees above the gates as totals.

The run read signoff-19's build folder (``RELEASE`` below) and wrote to a folder of its own in 12.7 s::

   make gate-branches GRADE_SETTINGS="flow/compact.tcl flow/lp.tcl" VIEWS=RELEASE/lp \
       GATE_BRANCH_PHASE=RELEASE/lp/phase UNGATED_BASIS=RELEASE/compact/phase/stream GATE_BRANCHES=OUT

.. image:: lp_tree_1.png

The picture shows the routed clock nets below each gate in a colour of its own, the core gates' branches in
strong colours and the template gates' in pale ones, over the core and the macro outlines. The legend names
the ten branches with the most wire.

Measurement
-----------

``scripts/gate_branches.tcl`` runs in the layout tool on ``12_final.odb``, once at the slow corner and once
at the typical corner. It walks from each gate's output through the buffers below it to the register and
SRAM clock pins, and from each clock port down to the gates and the ungated registers (the taps' trees). A
gate named after another with the suffix ``_clone_N`` is grouped with it and must share its clock, enable and
test enable. Both runs read the phase measurement's own extraction, which the power was computed on, and the
slow run scales its wire capacitance by 1.12 as sign-off and the clock tree check do. Where a build has no
such extraction, the script takes the flow's, and then the placement estimate of the platform's layer RC,
and says which it used.

``scripts/gate_branches.py`` joins the trees with each window's ``power/instances.tsv`` and activity. It
stops where the phase measurement is of another DEF, where a line cannot be read and where a gate's group
reaches no clock pin. The tree cells that it finds must also add up to the power check's clock network, and
they do exactly (11.502 mW streaming, 1.983 mW idle). ``make gate-branches-bad`` runs the target on a phase
folder without ``instances.tsv`` and on one with an unreadable line, and both runs fail::

   FAIL gate-branches: .../missing/stream/power/instances.tsv is missing
   FAIL gate_branches: .../unreadable/stream/power/instances.tsv:1000 cannot be read
   gate-branches-bad: the target failed on both bad phase folders as it must

Two figures agree with earlier measurements. The worst slews at the slow corner, 0.178 ns at
clkbuf_leaf_0__00611_/A and 0.169 ns at clkbuf_leaf_0_trunk_core_clk_4/A, are those of the own clock tree
check at the same pins. The typical Liberty, read at each sg13g2_buf_16's input slew, load and output
activity, gives 6.499 mW of internal power against the 6.503 mW measured.

The trees below the core gates
------------------------------

Each gate drives one cell, a sg13g2_buf_16 (26 gates) or the sg13g2_buf_8 that the flow places beside a gate
that drives far (12). Below the 38 gates stand 489 sg13g2_buf_16 and 27 sg13g2_buf_8 in up to six levels, and
359 leaves drive six clock pins each on average. The gates stand where the placer left them by their
enables, a median 220 um (Manhattan) from the centre of their registers and over 500 um from it for 11 of
the 38. Lane 1's stage 2 gate stands at (408, 372) um and its 86 registers run from x = 390 to 1,939 um, so
its first buffer drives 976 um of wire before the tree begins. The 38 branches hold 104.3 mm of clock wire.

In the table, the cells and masters are the buffers below the gate, the load and slew are the worst over the
gate and those buffers at the slow corner, and the power is the branch's (the gate and its buffers) in mW.
The sinks are register clock pins, as no core gate reaches an SRAM. ``gates.tsv``, ``gate_instances.tsv``
(each clone on its own) and ``drivers.tsv`` in the target's folder hold the rest, the gates' places and the
sinks' centres among it.

====================  =====  ======================  =========  =====  ==================  =========  =========  =========  =====
gate                  sinks  sinks' box (um)         wire (um)  cells  masters below       load (fF)  slew (ns)  streaming  idle
====================  =====  ======================  =========  =====  ==================  =========  =========  =========  =====
lane 0 stage 0           42  548, 236 to 1029, 376       2,248     16  14 buf_16, 2 buf_8        157      0.140      0.325  0.002
lane 0 stage 1           22  571, 232 to 873, 270          730      7  6 buf_16, 1 buf_8         125      0.078      0.140  0.002
lane 0 stage 2           86  561, 89 to 1386, 293        3,909     15  15 buf_16                 167      0.128      0.376  0.002
lane 0 stage 3           52  449, 13 to 813, 134         1,289      9  9 buf_16                  165      0.140      0.205  0.002
lane 0 stage 4           16  450, 25 to 545, 78            318      3  3 buf_16                   41      0.133      0.068  0.002
lane 0 stage 5           17  462, 17 to 517, 85            352      5  5 buf_16                   76      0.127      0.103  0.002
lane 0 stage 6           10  418, 17 to 444, 66            174      3  2 buf_16, 1 buf_8          39      0.078      0.054  0.002
lane 0 stage 7           74  48, 13 to 735, 146          2,604     14  13 buf_16, 1 buf_8        148      0.083      0.318  0.002
lane 0 stage 8           74  361, 25 to 575, 146         1,445     14  13 buf_16, 1 buf_8        106      0.077      0.298  0.002
lane 0 stage 9           31  273, 32 to 384, 127           569      6  6 buf_16                   97      0.131      0.131  0.002
lane 1 stage 0           42  405, 229 to 1785, 542       4,014     15  14 buf_16, 1 buf_8        199      0.126      0.338  0.002
lane 1 stage 1           22  415, 225 to 1798, 542       4,209     14  9 buf_16, 5 buf_8         207      0.121      0.280  0.002
lane 1 stage 2           86  390, 221 to 1939, 531       6,026     21  19 buf_16, 2 buf_8        143      0.133      0.489  0.002
lane 1 stage 3           52  366, 225 to 1872, 391       4,015     19  18 buf_16, 1 buf_8        208      0.129      0.411  0.002
lane 1 stage 4           16  284, 248 to 1292, 391       2,063      4  4 buf_16                  163      0.123      0.114  0.002
lane 1 stage 5           17  188, 244 to 559, 440        2,063     12  12 buf_16                  89      0.127      0.254  0.002
lane 1 stage 6           10  143, 395 to 282, 452          478      4  3 buf_16, 1 buf_8          41      0.100      0.076  0.002
lane 1 stage 7           74  38, 244 to 555, 448         3,322     21  20 buf_16, 1 buf_8        169      0.128      0.452  0.002
lane 1 stage 8           74  43, 244 to 539, 437         2,989     21  21 buf_16                 167      0.138      0.454  0.002
lane 1 stage 9           31  46, 89 to 187, 403          1,409      9  7 buf_16, 2 buf_8         181      0.128      0.181  0.002
line buffer assembly     60  73, 463 to 813, 1011        4,462     17  16 buf_16, 1 buf_8        192      0.112      0.395  0.002
line buffer capture     288  21, 482 to 1940, 1007      11,315     54  54 buf_16                 236      0.134      0.366  0.002
line buffer input        20  341, 720 to 885, 1212       3,115     10  7 buf_16, 3 buf_8         153      0.139      0.211  0.002
line buffer staged      204  159, 448 to 1912, 1000      9,929     55  55 buf_16                 247      0.150      0.353  0.002
match 0                  36  992, 527 to 1473, 705       1,769      9  9 buf_16                  228      0.132      0.214  0.002
match 1                  36  995, 531 to 1286, 712       1,552      8  8 buf_16                  171      0.128      0.191  0.002
modulator output         25  55, 13 to 339, 40             747      8  7 buf_16, 1 buf_8         123      0.075      0.156  0.002
modulator pair           31  48, 28 to 295, 66             862      6  5 buf_16, 1 buf_8          85      0.075      0.126  0.002
stream position          31  208, 406 to 445, 720        1,318      6  6 buf_16                  126      0.128      0.163  0.002
stream sequence          35  218, 410 to 384, 474          697      6  6 buf_16                  100      0.144      0.155  0.002
window box               46  418, 270 to 1273, 1004      4,334     10  10 buf_16                 238      0.138      0.273  0.002
window centre            44  435, 259 to 1342, 527       3,623      8  8 buf_16                  241      0.129      0.226  0.002
window shift            248  351, 391 to 1144, 1200      6,899     42  42 buf_16                 158      0.128      1.100  0.002
window sum              116  393, 282 to 1256, 1200      5,945     25  25 buf_16                 188      0.138      0.597  0.002
counters error           17  591, 369 to 669, 414          289      5  5 buf_16                   75      0.140      0.002  0.002
counters line            16  513, 369 to 574, 414          296      3  2 buf_16, 1 buf_8          43      0.101      0.002  0.002
counters page            16  735, 369 to 782, 437          277      3  2 buf_16, 1 buf_8          39      0.077      0.002  0.002
table port fire          31  818, 270 to 1860, 614       2,636      9  9 buf_16                  138      0.132      0.002  0.016
====================  =====  ======================  =========  =====  ==================  =========  =========  =========  =====

Totals
------

====================  =====  =====  =====  =====  ========  =========  ======  =====  =========  =====
\                                                 streaming                    idle   registers
------------------------------------------------  ---------------------------  -----  ----------------
part                  gates  clock  cells  wire   internal  switching  total   total  streaming  idle
                             pins          (mm)
====================  =====  =====  =====  =====  ========  =========  ======  =====  =========  =====
core gates               38  2,148    554  104.3     6.300      3.301   9.601  0.082      8.547  0.064
template gates           72  1,980    588  165.7     0.064      0.000   0.065  0.065      0.001  0.228
taps' tree, core_clk     38    117    118   25.9     0.710      0.688   1.398  1.398      0.505  0.529
taps' tree, axi_clk      72    147     60   10.0     0.226      0.212   0.438  0.438      0.376  0.370
clock network                                                          11.502  1.983
====================  =====  =====  =====  =====  ========  =========  ======  =====  =========  =====

Power is in mW. A gates' row counts the gates and every cell below them, and a taps' row every cell from the
clock port down to the gates that it drives and the clock pins that it reaches directly (core_clk: 102
registers and the 15 SRAMs). The leakage makes up the difference between the sum of internal and switching
and the total.

The sg13g2_buf_16 cells while streaming
---------------------------------------

The layout has 1,035 sg13g2_buf_16 on its clock paths (four more drive other nets), which draw 10.107 mW
while streaming, against 10.18 mW for the 1,047 of lp-1. Their switching power is split by each load's share
of the net's capacitance at the typical corner, the wire from the extraction and the pins from the Liberty.
Their internal power is split with the typical Liberty's energy for an output transition at the cell's own
input slew and load. Against the same cell at the table's smallest input slew, 0.0186 ns, the difference is
the slew's part. Against the smallest of sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 whose output transition
at that load stays under 0.13 ns, the typical counterpart of the 0.2 ns clock-path limit, the difference is
the size's part. The rest is what that smaller cell would draw. Each part is a share of the cell's measured
internal power.

====================  =====  ======  =====  ======  ======  =====  =====  ======  =====  =====
\                                    switching                     internal
-----------------------------------  ----------------------------  ---------------------------
part                  cells  total   wire   clock   tree    all    size   slew    rest   all
                                            pins    inputs
====================  =====  ======  =====  ======  ======  =====  =====  ======  =====  =====
below core gates        489   9.155  1.431   0.785   0.947  3.163  4.804  -0.052  1.240  5.992
taps' tree, core_clk     22   0.734  0.279   0.001   0.073  0.353  0.265  -0.004  0.120  0.381
taps' tree, axi_clk      15   0.217  0.052   0.001   0.035  0.087  0.099  -0.001  0.032  0.130
below template gates    509   0.001  0.000   0.000   0.000  0.000  0.000   0.000  0.000  0.000
all                   1,035  10.107  1.762   0.787   1.054  3.603  5.168  -0.057  1.391  6.503
====================  =====  ======  =====  ======  ======  =====  =====  ======  =====  =====

Driver size makes the figure. Of the 10.11 mW, 5.17 mW (51%) is internal power that a smaller buffer at the
same load would not draw, 3.60 mW (36%) is the switching of wire and pins, and the slew into the drivers adds
nothing (-0.06 mW), since their input slews (median 0.069 ns at the typical corner) lie near the bottom of
the table's energy curve. Their loads are small for the cell (median 39 fF, where the table's second point is
374 fF), and at such a load a sg13g2_buf_16 spends about 0.072 pJ in each output transition. The
sg13g2_buf_2 that would drive the same load within the limit spends 0.010 pJ. Of the 1,035 cells, 757 would
take sg13g2_buf_2, 134 sg13g2_buf_4, 131 sg13g2_buf_8 and 13 none smaller. The spread proper, the wire, is
1.76 mW. A further 1.05 mW charges the inputs of the tree cells below, mostly sg13g2_buf_16 at 17.0 fF each
against 2.6 fF for sg13g2_buf_2, so that part follows from driver size too. The target's summary states it
so::

   Conclusion: of 10.11 mW in 1035 sg13g2_buf_16 cells, spread (switching of wire and pins) 3.60 mW (36%),
   driver size (internal power above a smaller buffer) 5.17 mW (51%), slow input slew (internal power above
   a fast input) -0.06 mW (-1%). Driver size makes the figure.

Cost against saving
-------------------

For each core gate, the cost is what its branch draws when open in every cycle, less an ungated tree over the
same clock pins. The ungated tree is the compact derivative's core tree below its trunk in release 1.5's
phase measurement, 451 cells drawing 4.611 mW for 2,234 clock pins, which is 2.064 uW a pin. The trunk and
the AXI tree are left out because the derivative keeps both. The open branch comes from the typical Liberty
and the extraction at the clock's activity, with the gate's own internal power as measured. At the measured
activity the same model gives 9.598 mW (streaming) and 0.082 mW (idle) for the 38 branches, against 9.601
and 0.082 mW measured.

The saving in each window is the branch power that the enable saves (the open branch less the measured one)
and the register clock power that it saves (each register's clock-pin energy times the clock transitions that
it no longer takes). The windows are weighted by their durations, 278.4 us streaming and 355.5 us idle, and
the macros are left out. The net is the weighted saving less the cost. It reduces to the ungated tree less the
measured branch plus the register saving, so it does not rest on the open model.

A register's clock-pin energy is taken as the sum of its Liberty groups, the one without a condition and
the conditional ones weighted by the chance of their condition from the pins' duties, about 0.021 pJ a
transition; on that basis the register figures of the phase measurement are reproduced. Read with the group of
the held state alone, about 0.011 pJ, the register saving falls from 2.537 to 1.568 mW streaming and from 10.876 to 5.515 mW
idle, and the net of all 38 gates from +7.385 to +3.953 mW. The same three gates lose either way::

   3 core gates cost more than they save over the two phases: u_core.u_lane_1.gen_stage_gate[5].u_gate.u_cell
   (-0.025 mW), u_core.u_lane_1.gen_stage_gate[1].u_gate.u_cell (-0.010 mW),
   u_core.u_line_buffer.u_input_gate.u_cell (-0.005 mW)

Each of the three drives about 20 registers through more than 2 mm of wire. Lane 1's stage 1 gate drives 22
registers spread over 1,383 by 317 um through 14 cells and 4.2 mm of wire, 0.320 mW when open against
0.045 mW for an ungated tree. The line buffer's capture and staging gates save the most (1.651 and 1.130 mW),
as they pass the clock in a quarter of the streaming cycles. In the table, power is in mW and the duty is the
share of streaming cycles in which the gate passes the clock. While idle the gates stay closed, but for the
table port's (open in 5.5% of idle cycles) and the stream position gate's (0.05%).

====================  =====  =======  =====  =====  =====  ===========  ============  ========  ======
gate                  sinks  ungated  duty   open   cost   saving, st.  saving, idle  weighted  net
====================  =====  =======  =====  =====  =====  ===========  ============  ========  ======
lane 0 stage 0           42    0.087  0.873  0.372  0.285        0.069         0.580     0.356  +0.070
lane 0 stage 1           22    0.045  0.873  0.160  0.115        0.032         0.271     0.166  +0.051
lane 0 stage 2           86    0.177  0.873  0.430  0.253        0.099         0.867     0.530  +0.277
lane 0 stage 3           52    0.107  0.873  0.234  0.127        0.056         0.498     0.304  +0.177
lane 0 stage 4           16    0.033  0.873  0.077  0.044        0.018         0.157     0.096  +0.052
lane 0 stage 5           17    0.035  0.873  0.118  0.083        0.023         0.203     0.124  +0.041
lane 0 stage 6           10    0.021  0.873  0.061  0.041        0.013         0.111     0.068  +0.027
lane 0 stage 7           74    0.153  0.873  0.363  0.211        0.084         0.739     0.452  +0.241
lane 0 stage 8           74    0.153  0.873  0.341  0.189        0.081         0.717     0.438  +0.250
lane 0 stage 9           31    0.064  0.873  0.150  0.086        0.035         0.301     0.184  +0.099
lane 1 stage 0           42    0.087  0.873  0.387  0.300        0.071         0.595     0.365  +0.064
lane 1 stage 1           22    0.045  0.873  0.320  0.275        0.052         0.431     0.265  -0.010
lane 1 stage 2           86    0.177  0.873  0.559  0.382        0.115         0.996     0.610  +0.228
lane 1 stage 3           52    0.107  0.873  0.470  0.363        0.086         0.735     0.450  +0.087
lane 1 stage 4           16    0.033  0.873  0.130  0.097        0.024         0.209     0.128  +0.032
lane 1 stage 5           17    0.035  0.873  0.290  0.255        0.045         0.375     0.230  -0.025
lane 1 stage 6           10    0.021  0.873  0.087  0.066        0.016         0.136     0.083  +0.017
lane 1 stage 7           74    0.153  0.873  0.517  0.364        0.104         0.893     0.547  +0.182
lane 1 stage 8           74    0.153  0.873  0.519  0.366        0.104         0.896     0.548  +0.182
lane 1 stage 9           31    0.064  0.873  0.207  0.143        0.042         0.358     0.219  +0.077
line buffer assembly     60    0.124  0.873  0.452  0.328        0.088         0.756     0.463  +0.135
line buffer capture     288    0.595  0.249  1.453  0.859        1.985         2.921     2.510  +1.651
line buffer input        20    0.041  0.873  0.241  0.200        0.040         0.316     0.195  -0.005
line buffer staged      204    0.421  0.249  1.405  0.984        1.689         2.445     2.113  +1.130
match 0                  36    0.074  0.873  0.245  0.170        0.052         0.426     0.262  +0.092
match 1                  36    0.074  0.873  0.218  0.144        0.049         0.400     0.246  +0.102
modulator output         25    0.052  0.873  0.178  0.127        0.035         0.304     0.186  +0.059
modulator pair           31    0.064  0.873  0.144  0.080        0.034         0.296     0.181  +0.100
stream position          31    0.064  1.000  0.163  0.099        0.000         0.320     0.179  +0.080
stream sequence          35    0.072  1.000  0.155  0.083        0.000         0.332     0.186  +0.103
window box               46    0.095  0.873  0.312  0.217        0.063         0.545     0.333  +0.116
window centre            44    0.091  0.873  0.259  0.168        0.056         0.480     0.294  +0.126
window shift            248    0.512  0.999  1.101  0.590        0.003         2.366     1.328  +0.739
window sum              116    0.239  0.873  0.683  0.443        0.148         1.273     0.779  +0.336
counters error           17    0.035  0.000  0.116  0.081        0.201         0.201     0.201  +0.120
counters line            16    0.033  0.000  0.066  0.033        0.141         0.146     0.144  +0.111
counters page            16    0.033  0.000  0.066  0.033        0.142         0.146     0.144  +0.111
table port fire          31    0.064  0.000  0.251  0.187        0.342         0.353     0.348  +0.161
====================  =====  =======  =====  =====  =====  ===========  ============  ========  ======

What was not measured
---------------------

- Power is the power check's at the typical corner, with each window's own activity. The slow-corner slews and
  loads do not enter it.
- The slow corner is the nominal extraction with its capacitance scaled, as sign-off takes it, and functional
  mode only.
- The smaller buffer is a table lookup at the same load and input slew. A tree built of smaller cells would
  change the loads above it, the slews and the insertion delay, and its skew was not checked.
- The ungated tree is a mean over the compact layout's clock pins, not the tree that those registers had
  there. The load-enable multiplexers that ungated registers need are counted on neither side.
- The template gates are in both derivatives and were not judged for cost against saving.
- This layout has no gate clones, so it does not exercise their grouping.

include = ["signoff/milksnake.limits.toml", "signoff/feed/milksnake_eco.toml"]
design = "build/revision_b/design.json"

# axi_clk is core_clk divided by two at the source
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/revision_b/synth/milksnake.v"
def = "build/revision_b/flow/12_final.def"
gds = "build/revision_b/flow/milksnake.gds"

# Revision B starts from revision A's routed layout. Its clock tree, pins, outline, ports and the
# grid's own layers stay as they are.
[frozen]
start = "build/flow/12_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_registers.clamp$_DFFE_PP0P_", "spare_modulator_sdfrbpq_1_0"]
reason = "the clamp register of MODULATION_CONTROL bit 1 is the spare scan flop spare_modulator_sdfrbpq_1_0, renamed, that joins the axi_clk tree above the leaf buffer of its scan neighbour, 312 um away, and an axi_clk scan chain, so the tree gains that sink and loses the spare; every other cell of the tree, spares included, must stay as it was"

# ECO size: at most 300 cells added or moved, with the removed and resized ones recorded
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

# activity for power and static drop
[power]
workload = "test=workload,seed=1,revision=b"

# functional mode first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the first placement; scan_out is gated by scan_en"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and table entry is a 32-bit word, so the byte offset within the word is unused"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "bits 29 and 30 of a template's second word are reserved, and no other register or table entry reaches them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins reach the flops directly and stay released during shift"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.macro_pin]]
name = ["*.u_tone_ram_*.u_macro/A_DOUT*", "*.u_exposure_ram.u_macro/A_DOUT*"]
reason = "the flow platform's Liberty of RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_64x64_c2_bm_bist gives A_DOUT a max_capacitance of \"6.4e-14\" in a library whose unit is the picofarad, a limit that no wire meets, where the kit's own copy of the same libraries gives 0.064 pF; make clock-tree-check holds every A_DOUT net to 64 fF at the slow corner of the final layout instead"

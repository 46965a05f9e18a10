include = "signoff/arnprior_dual.limits.toml"
design = "designs/arnprior_dual_eco.json"
patience = 4

[vars]
layout = "build/dual_eco"
release = "build/dual"

[files]
synth = "$layout/synth/arnprior.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.1 is a functional ECO on the released routed layout of the final revision.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core/u_register_file/event_ready$_DFF_PN0_",
  "u_core/u_register_file/event_unread$_DFF_PN0_",
  "u_core/u_register_file/ready_flag$_DFF_PN0_",
  "u_core/u_sample_writer/settle_count[0]$_DFFE_PN0P_",
  "u_core/u_sample_writer/settle_count[1]$_DFFE_PN0P_",
  "eco_clock_leaf_0",
  "eco_clock_leaf_1",
  "eco_clock_leaf_2",
  "eco_clock_leaf_3",
  "u_core/u_register_file/_2626_",
  "u_core/u_register_file/_2806_",
  "u_core/u_register_file/_2807_",
  "u_core/u_register_file/_2808_",
  "u_core/u_register_file/_2810_",
  "u_core/u_register_file/_2811_",
  "u_core/u_register_file/_2812_",
  "u_core/u_register_file/_2813_",
  "u_core/u_register_file/_2817_",
  "u_core/u_register_file/_2820_",
  "u_core/u_register_file/_2821_",
  "u_core/u_register_file/_2822_",
  "u_core/u_register_file/_2823_",
  "u_core/u_register_file/_2824_",
]
reason = "the five new registers (event_ready, event_unread and ready_flag in the register file, the two bits of the sample writer's settle count) are new sinks of the core_clk tree, on leaf buffers that the ECO adds where the leaves nearby are full; the released gates that nothing reads once their loads move to the new logic are removed"

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.port]]
name = "report_ready"
modes = ["func"]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "tdm_bclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 500

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops, except inside the FFT delay lines, which shift through their own functional path behind a scan flip-flop at each head, and stitched into eight chains after placement; scan_en and test_mode are low in operation"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted asynchronously and released through one reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tdm_receiver/frame_toggle*"]
reason = "TDM frame toggle into the sample writer, two flip-flops in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_tdm_receiver/frame_data*"]
reason = "TDM frame held for 256 bit clocks and taken when the synchronized frame toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_tdm_receiver/sync_errors_gray*"]
reason = "Gray-coded sync-error count into the register file, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ring_node/request_toggle*"]
reason = "ring request toggle into the register file"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ring_node/request_address*", "u_core/u_ring_node/request_data*", "u_core/u_ring_node/request_write*"]
reason = "ring request held while its toggle crosses, taken when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_register_file/response_toggle*", "u_core/u_register_file/core_ready*", "u_core/u_register_file/ready_flag*"]
reason = "read response toggle, core-ready level and the report-ready source (the unread flag, or from release 1.1 the event unread flag that event_ready selects, registered) into the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_core/u_register_file/response_data*"]
reason = "read data held while the response toggle crosses, taken when the synchronized toggle changes"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# the ECO's own targets, derived from the patch's cones in the Release 1.1 chapter
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
min = 70
max = 70

[[goal]]
figure = "cells_removed"
min = 14
max = 14

[[goal]]
figure = "nets_rerouted"
max = 959

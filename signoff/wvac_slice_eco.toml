include = "signoff/wvac_slice.limits.toml"
design = "designs/wvac_slice_eco.json"
patience = 2

# The ECO's layout is the re-placed form (make eco-slice-replace): the slice's own flow on the patched RTL
# in the frozen floorplan. The edit in place on the routed slice did not route (runs/eco_layout.rst).
[files]
synth = "build/eco/replace/wvac_slice/1_synth.v"
odb = "build/eco/replace/wvac_slice/6_final.odb"
gds = "build/eco/replace/wvac_slice/6_final.gds"

# FROZEN
# The top places the slice four times on its frozen abstract, so the ECO keeps what the top sees of it.
# Logic and placement are not kept: the compare change widens every merge compare and each bank's
# read-modify-write compare, and the re-placed form builds placement, clock tree and routes again (the
# 256 forward registers that come back are new clock sinks).
[frozen]
start = "build/wvac_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's floorplan, pin assignment and routing over the slices rest on the frozen slice's ports, pin shapes, pin order and outline"

# The change's own figures, recorded with no bound: the re-placed form moves and renames every cell, so a
# bound on cells moved or added would say nothing of the change.
[[goal]]
figure = "eco_cells_added"
value = "cells_added"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wvac_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wvac_slice_shift.sdc"]

# SPINE PORTS
# The budgets are the frozen slice's, because the ECO keeps its outline, pins and pin order.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.622]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
# The kit's model of the bank macro has other ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the four chains are stitched by the flow after synthesis, and the RTL ties scan_out low"

# TIE RUN
# The design's bench already lists twelve runs, the most it may hold, so the tie run stands here as a
# second bench of the same top. It does not count at a release until it joins the design's own list.
[[extra_bench]]
top = "wvac_tb"
files = ["build/eco/src/rtl/wvac.v", "build/eco/src/rtl/wvac_input_station.v", "build/eco/src/rtl/wvac_bank_count.v", "build/eco/src/rtl/wvac_spine_station.v", "build/eco/src/rtl/wvac_return_station.v", "build/eco/src/rtl/wvac_flush_engine.v", "build/eco/src/rtl/wvac_drain_fifo.v", "build/eco/src/rtl/wvac_counters.v", "build/eco/src/rtl/wvac_apb_regs.v", "build/eco/src/rtl/wvac_reset_sync.v", "build/eco/src/rtl/wvac_sync.v", "build/eco/src/tb/wvac_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ties +cases=build/eco/src/tests/cases"]

[power]
workload = "test=workload"

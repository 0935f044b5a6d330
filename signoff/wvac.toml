include = "signoff/wvac.limits.toml"
design = "designs/wvac.json"
patience = 3

[vars]
slice_views = "build/wvac_slice/views"

[files]
synth = "build/wvac/1_synth.v"
odb = "build/wvac/6_final.odb"
gds = "build/wvac/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/wvac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wvac_shift.sdc"]

# MACROS
# The kit's model of the bank macro has other ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "wvac_slice"
lef = "$slice_views/wvac_slice.lef"
gds = "build/wvac_slice/6_final.gds"
lib = { slow = "$slice_views/wvac_slice_SS.lib", typical = "$slice_views/wvac_slice_TT.lib", fast = "$slice_views/wvac_slice_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 17 chains are stitched by the flow after synthesis, and the RTL ties scan_out low. The flow rewires each slice scan_in pin to the end of a top segment, and the slice reads it only while scan_en is 1, so it is held at 0 in the functional comparison"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds only ACCEPT in bit 0, and the register table specifies that writes to bits 31:1 are ignored"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters the two-stage APB reset synchronizer"

# CORE TO APB DOMAIN
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_apb_regs.u_status_sync.stage1*"]
reason = "STATUS bits READY, ACTIVE, FLUSH_BUSY and CORE_RESET are levels of the core domain, each with its own synchronizer, and may lag by a few pclk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_apb_regs.u_acknowledge_sync.stage1*"]
reason = "acknowledge of the four-phase counter handshake"

[[crossing]]
scheme = "qualified"
from = ["counter_snapshot*"]
to = ["apb_prdata*"]
reason = "the counter snapshot loads only while the acknowledge is low, and the acknowledge follows the request, in a core reset too, so the snapshot holds from its capture until the next request. prdata loads it only on the synchronized acknowledge"

# APB TO CORE DOMAIN
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_input_station.u_accept_sync.stage1*"]
reason = "CTRL.ACCEPT is a quasi-static level written by software, synchronized before it gates frag_ready"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_counters.u_request_sync.stage1*"]
reason = "request of the four-phase counter handshake"

[[crossing]]
scheme = "qualified"
from = ["counter_select*"]
to = ["counter_snapshot*"]
reason = "the counter select holds while the request is high, and the snapshot register is clocked only through a gate enabled from the synchronized request"

[power]
workload = "test=workload"

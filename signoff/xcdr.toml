include = "signoff/xcdr.limits.toml"
design = "design.json"

# Every tool's time-out times three. In run r18 the m32 timing sessions (one per corner)
# were still writing their per-register clock tables after 60 minutes, the default
# time-out, on a machine that runs the flow about half as fast as r17's, and the timing
# group failed on the time-out alone; the m16 and shift sessions took 8 to 16 minutes.
patience = 3

# The logic checks can run on an earlier stage's database with -D stage=cts.
[vars]
stage = "final"

[files]
synth = "build/xcdr/synth/xcdr.v"
odb = "build/xcdr/$stage/xcdr.odb"
gds = "build/xcdr/final/xcdr.gds"

[[mode]]
name = "m32"
sdc = ["flow/sdc/xcdr_m32.sdc"]

[[mode]]
name = "m16"
sdc = ["flow/sdc/xcdr_m16.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/xcdr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops and stitches the chains after global placement. The ports stand in the RTL with the outputs tied low."

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift the scan flops take their scan input, and rst_n acts only on the asynchronous resets of the clock mux."

[[crossing]]
scheme = "synchroniser"
from = ["mc_*", "u_ck_mux.u_en16", "u_ck_mux.u_en32"]
modes = ["shift"]
reason = "Clock mux select and leg enables. The mux flops stay on the client clocks in shift."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["m32", "m16"]
reason = "Asynchronous block reset. It reaches the reset synchronizers of both domains and the asynchronous resets of the clock mux select chains."

[[crossing]]
scheme = "synchroniser"
from = ["u_ig_fifo.tail*", "u_ig_fifo.head*", "u_eg_fifo.tail*", "u_eg_fifo.head*"]
reason = "Gray-coded queue pointers with one bit changing a step."

[[crossing]]
scheme = "synchroniser"
from = ["mc_*", "line_port_en*", "snap_pend*", "snap_req*"]
reason = "Mode, reset, gate and port-enable levels and the count request toggle from the line side."

[[crossing]]
scheme = "synchroniser"
from = ["core_rel*", "m32_aligned*", "fc_locked*", "snap_ack*"]
reason = "Core release, alignment and lock levels and the count acknowledge toggle from the core."

[[crossing]]
scheme = "synchroniser"
from = ["u_ck_mux.u_en16", "u_ck_mux.u_en32"]
reason = "Clock mux leg enables, taken by the other leg and by the mode sequencer."

[[crossing]]
scheme = "qualified"
from = ["u_ig_fifo.mark*", "u_eg_fifo.mark*"]
reason = "Frame-mark sidecar. An entry is read only after the tail pointer that covers it has crossed."

[[crossing]]
scheme = "qualified"
from = ["snap_sel*"]
reason = "Count select, held from the request toggle until the acknowledge returns."

[[crossing]]
scheme = "qualified"
from = ["snap_data*"]
reason = "Count holding register, still from its copy until the next request."

# M32 full load draws more than M16, so the drop is judged in m32, fed at the block's M9 pins.
[power]
mode = "m32"

# GOALS
# Release 1.1 gates the per-port stores to bring the M32 workload under 75 mW at TT, 13%
# under release 1.0's 86.5 mW.
[[goal]]
figure = "power_mw"
max = 75.0

include = "signoff/bbr_top.limits.toml"
design = "designs/bbr_top.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after floorplan and the chains are stitched in placement order, so the RTL leaves scan_in unread and scan_out tied low"

# implementation: flow results and the timing modes
[files]
synth = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base/1_2_yosys.v"
odb = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base/6_final.odb"
gds = "build/flow/bbr_top/results/ihp-sg13g2/bbr_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bbr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bbr_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bbr_top_bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/bbr_top_tap.sdc"]

# the partition, hardened on its own: the abstract that the top was laid out with, the routed partition's GDS, and
# timing views written from the routed partition, one corner a session
[[macro]]
name = "bbr_band"
lef = "build/flow/bbr_band/abstract/bbr_band.lef"
gds = "build/flow/bbr_band/results/ihp-sg13g2/bbr_band/base/6_final.gds"
lib = { slow = "build/flow/bbr_band/views/bbr_band_slow.lib", typical = "build/flow/bbr_band/views/bbr_band_typ.lib", fast = "build/flow/bbr_band/views/bbr_band_fast.lib" }

# power on the workload's full-load stretch, fed at the top's supply pins on its northmost TopMetal2 straps
[power]
from_ns = "load_from_ns"
to_ns = "load_to_ns"

# Budgets beyond the specification's modes. In test mode the APB registers run on clk and the tester drives the
# bus like the other test pins. Interfaces idle in a mode keep their active figures so that every port is
# constrained, and the mode's own constraints make their paths false.
[[timing.port]]
name = "pix_in*"
modes = ["shift", "tap"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_out*"
modes = ["shift", "tap"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "paddr*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "paddr*"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "psel"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "psel"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "penable"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "penable"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pwrite"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "pwrite"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pwdata*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "pwdata*"
modes = ["tap"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "prdata*"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "prdata*"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pready"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "pready"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "pslverr"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "pslverr"
modes = ["tap"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist", "tap"]
output_pct = [0.0, 40.0]

# rxe: sign-off configuration of release 2.2, the counter freeze as a metal-only change on release 2.1's layout
include = "signoff/rxe.limits.toml"
design = "build/rxe-2.2/design.json"

# The netlist synthesized from the patched RTL copy, and the layout of the metal-only ECO stage
[files]
synth = "build/rxe-2.2/synth/rxe.v"
def = "build/rxe-2.2/final/rxe.def"
gds = "build/rxe-2.2/final/rxe.gds"

# The base layers are those of the start: same cells in the same places, fill included
[frozen]
start = "build/rxe/final/rxe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 2.2 changes release 2.1's final layout in metal only, with its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the pins drive the resets as timed ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "request level of the register port handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done_level*"]
reason = "done level back to the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.asserted_d1*"]
reason = "core reset state into the status register"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_addr*", "u_reg_port.request_write*", "u_reg_port.request_wdata*"]
reason = "held from launch until the done level falls, and copied by the core after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data*"]
reason = "held while the done level is high, and loaded on the synchronized done level"

# Structure
[[allow]]
what = "unread_input"
names = ["jd_data[0]", "jd_data[1]", "jd_data[2]", "jd_data[3]", "jd_data[4]", "jd_data[5]", "jd_data[6]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved descriptor bits and the byte offset within a 32-bit register, which the interface specification says are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# Faults of this project
[[fault]]
patch = "eco/counter-freeze/fault.patch"
fails = "bench"

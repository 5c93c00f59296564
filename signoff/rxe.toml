# rxe: sign-off configuration of the flat block, release 3.1 (the 900 MHz grade, clock tree rebalanced, payload
# reads by bank)
include = "signoff/rxe.limits.toml"
design = "design.json"

# The netlist synthesized from rtl/, and the final layout
[files]
synth = "build/rxe/synth/rxe.v"
def = "build/rxe/final/rxe.def"
gds = "build/rxe/final/rxe.gds"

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

# Goals of release 3.1 (the plan's section on the clock tree of the gated design and payload reads by bank):
# power on the sustained workload at most 45.0 mW in all and 9.4 mW outside the macros, the macros' stated power
# staying in both, and the clock skew at the registers no wider than release 2.2's 20.2 ps.
[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 9.4

[[goal]]
figure = "clock_skew_ns"
max = 0.0202

# Faults of this project
[[fault]]
patch = "tests/faults/revision_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/counter_freeze.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/payload_bank_enable.patch"
fails = "bench"

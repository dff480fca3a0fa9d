# Illimani-DPD design settings for sign-off

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after placement"

# reset ports, each into its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, synchronized in their own domain before any use"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset ports drive the resets directly, as the tester holds them static during shift"

# each synchronized reset into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage*", "u_fabric_reset_sync.stage*"]
reason = "a domain's synchronized reset clears the far end of the crossings through a synchronizer"

# command and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request", "u_regs.command_ack", "u_regs.status_request", "u_regs.status_ack"]
reason = "toggle request and acknowledge of the command and status crossings"

# held snapshots behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*", "u_regs.status_snapshot_*"]
reason = "snapshot registers are written before the request toggles and held until the acknowledge returns"

# AHB inputs that the slave does not use
[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "haddr[1]", "haddr[0]", "htrans[0]"]
reason = "every access is a 32-bit word access, as the interface specifies, and htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

# scan ports in functional mode, timed at half a period of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# every port in shift mode, from the tester at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# feed points on the M9 straps at a 50 um pitch for each rail (written by scripts/power_sources.tcl)
[power]
mode = "func"
sources.VDD = [["M9", 127.280, 25.000], ["M9", 127.280, 75.000], ["M9", 170.480, 25.000], ["M9", 170.480, 75.000], ["M9", 224.480, 25.000], ["M9", 224.480, 75.000], ["M9", 30.080, 125.000], ["M9", 30.080, 175.000], ["M9", 30.080, 225.000], ["M9", 30.080, 25.000], ["M9", 30.080, 75.000], ["M9", 73.280, 125.000], ["M9", 73.280, 175.000], ["M9", 73.280, 225.000], ["M9", 73.280, 25.000], ["M9", 73.280, 75.000]]
sources.VSS = [["M9", 121.880, 25.000], ["M9", 121.880, 75.000], ["M9", 175.880, 25.000], ["M9", 175.880, 75.000], ["M9", 229.880, 25.000], ["M9", 229.880, 75.000], ["M9", 24.680, 125.000], ["M9", 24.680, 175.000], ["M9", 24.680, 225.000], ["M9", 24.680, 25.000], ["M9", 24.680, 75.000], ["M9", 78.680, 125.000], ["M9", 78.680, 175.000], ["M9", 78.680, 225.000], ["M9", 78.680, 25.000], ["M9", 78.680, 75.000]]

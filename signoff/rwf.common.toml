# Tridymite-RWF sign-off rules of the steppings and the 1 GHz grade
# Each configuration includes its own limits file ahead of this one, sets [vars] build to its build
# folder and clk_period to its clk period in ps, and names its own design and files.

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = "$build/views/fakeregfile_64x64.lib"   # the kit's view without its power tables, from make macro-views

# Modes: function first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/rwf_func.sdc"]
vars = { RWF_CLK_PERIOD = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/rwf_shift.sdc"]

# The core feeds the block from bumps over its M9 straps, each rail's bumps 43.2 um apart (two strap
# pitches), one feed point a bump
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 6.76, 28.36], ["M9", 49.96, 28.36], ["M9", 93.16, 28.36], ["M9", 136.36, 28.36],
  ["M9", 6.76, 71.56], ["M9", 49.96, 71.56], ["M9", 93.16, 71.56], ["M9", 136.36, 71.56],
  ["M9", 6.76, 114.76], ["M9", 49.96, 114.76], ["M9", 93.16, 114.76], ["M9", 136.36, 114.76],
]
sources.VSS = [
  ["M9", 25.76, 25.76], ["M9", 68.96, 25.76], ["M9", 112.16, 25.76], ["M9", 155.36, 25.76],
  ["M9", 25.76, 68.96], ["M9", 68.96, 68.96], ["M9", 112.16, 68.96], ["M9", 155.36, 68.96],
  ["M9", 25.76, 112.16], ["M9", 68.96, 112.16], ["M9", 112.16, 112.16], ["M9", 155.36, 112.16],
]

# Resets from outside, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "rst_n and preset_n are asynchronous board resets; each enters rwf_reset_sync in its own domain"

# APB bridge: four-phase handshake, each direction through rwf_sync
# The clk reset's crossing into pclk is listed by each stepping, since its source flop differs.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.stale"]
reason = "request and acknowledge cross the bridge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_word", "u_apb.transfer_write", "u_apb.transfer_wdata", "u_apb.read_hold", "u_apb.error_hold"]
reason = "the held transfer and its answer are stable while the synchronized request or acknowledge is high"

# Lockup latch where chain 0 passes from pclk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chain that passes from pclk to clk holds the last pclk bit in a DLLx1 lockup latch for half a shift cycle"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the interface ignores the byte address bits below the word"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer from apb_psel and holds it until apb_pready, so a setup phase missed in reset still starts from the access phase"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
         "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 1"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the RTL selects nothing by scan_mode; it sets the test modes in the constraints, and scan_en drives shift and every clock-gate test enable"

[[allow]]
what = "unread_input"
names = ["dec_op_valid[0]"]
reason = "the interface requires slot 0 to hold an operation in every offered group, so only slot 1's bit is read"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Case arms for state codes that are never loaded
[[coverage.exclude]]
module = "rwf_apb"
text = ["default: begin"]
reason = "bridge_state resets to IDLE and is only loaded with IDLE, WAIT or REQUEST, so no input reaches code 2'b11"

[[coverage.exclude]]
module = "rwf_spill_fill"
text = ["default: begin"]
reason = "state resets to IDLE and is only loaded with the five listed codes, so no input reaches codes 5 to 7"

# ============================================================================
# witten_rpa_storage.toml : sign-off configuration of the storage revision
# ============================================================================
include = "signoff/witten_rpa.limits.toml"
name    = "witten_rpa-storage"
design  = "build/storage_src/design.root.json"

[files]
synth = "build/storage/1_synth.v"
odb   = "build/storage/6_final.odb"
gds   = "build/storage/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the revision is an ECO of the frozen base and closes in its outline with its pins in place"

# ----------------------------------------------------------------------------
# Base bench runs on the revision's RTL
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "witten_rpa_tb"
files    = ["build/storage_src/tb/witten_rpa_tb.sv"]
plusargs = [
    "+test=workload +vectors=build/storage_src/tb/vectors",
    "+test=latency +vectors=build/storage_src/tb/vectors",
    "+test=backpressure +vectors=build/storage_src/tb/vectors",
    "+test=spacing +vectors=build/storage_src/tb/vectors",
    "+test=pages +vectors=build/storage_src/tb/vectors",
    "+test=core_reset +vectors=build/storage_src/tb/vectors",
    "+test=ahb_reset +vectors=build/storage_src/tb/vectors",
    "+test=context +vectors=build/storage_src/tb/vectors",
    "+test=records +vectors=build/storage_src/tb/vectors",
    "+test=registers +vectors=build/storage_src/tb/vectors",
    "+test=random +vectors=build/storage_src/tb/vectors",
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/storage_src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/storage_src/constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeram7_64x256"
model = ["build/storage_src/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops in the floorplan stage and are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hw_address[0]", "hw_address[1]", "hw_address[2]", "hw_address[3]", "hw_address[4]"]
reason = "record lines are 32 bytes and always 32-byte aligned in the ring"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this single-beat slave treats alike"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["bridge_request", "core_acknowledge", "core_ready", "interrupt_request"]
reason = "request, acknowledge, core-ready and interrupt levels, each through a bit_sync"

[[crossing]]
scheme = "qualified"
from   = ["bridge_address", "bridge_write", "bridge_write_data"]
reason = "held by the AHB side from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["core_error", "core_read_data"]
reason = "response registers without reset, loaded only when a request is taken outside core reset and read after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["func"]
reason = "outside pins, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift mode, so the pins are held inactive by the tester"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave open in a mode
# ----------------------------------------------------------------------------
[[timing.port]]
name   = ["core_rst_n", "ahb_rst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["seg_*", "ahb_h*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["pw_*", "hw_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------
# The base's table. The floorplan stage copies the base's grid shape by shape, so the M9 straps
# under the bumps are the same.
[power]
sources.VDD = [
    ["M9", 25.280, 24.780],
    ["M9", 25.280, 26.780],
    ["M9", 25.280, 28.780],
    ["M9", 25.280, 30.780],
    ["M9", 25.280, 32.780],
    ["M9", 25.280, 34.780],
    ["M9", 25.280, 36.780],
    ["M9", 25.280, 38.780],
    ["M9", 35.280, 24.780],
    ["M9", 35.280, 26.780],
    ["M9", 35.280, 28.780],
    ["M9", 35.280, 30.780],
    ["M9", 35.280, 32.780],
    ["M9", 35.280, 34.780],
    ["M9", 35.280, 36.780],
    ["M9", 35.280, 38.780],
    ["M9", 25.280, 64.780],
    ["M9", 25.280, 66.780],
    ["M9", 25.280, 68.780],
    ["M9", 25.280, 70.780],
    ["M9", 25.280, 72.780],
    ["M9", 25.280, 74.780],
    ["M9", 25.280, 76.780],
    ["M9", 25.280, 78.780],
    ["M9", 35.280, 64.780],
    ["M9", 35.280, 66.780],
    ["M9", 35.280, 68.780],
    ["M9", 35.280, 70.780],
    ["M9", 35.280, 72.780],
    ["M9", 35.280, 74.780],
    ["M9", 35.280, 76.780],
    ["M9", 35.280, 78.780],
    ["M9", 25.280, 104.780],
    ["M9", 25.280, 106.780],
    ["M9", 25.280, 108.780],
    ["M9", 25.280, 110.780],
    ["M9", 25.280, 112.780],
    ["M9", 25.280, 114.780],
    ["M9", 25.280, 116.780],
    ["M9", 25.280, 118.780],
    ["M9", 35.280, 104.780],
    ["M9", 35.280, 106.780],
    ["M9", 35.280, 108.780],
    ["M9", 35.280, 110.780],
    ["M9", 35.280, 112.780],
    ["M9", 35.280, 114.780],
    ["M9", 35.280, 116.780],
    ["M9", 35.280, 118.780],
    ["M9", 25.280, 144.780],
    ["M9", 25.280, 146.780],
    ["M9", 25.280, 148.780],
    ["M9", 25.280, 150.780],
    ["M9", 25.280, 152.780],
    ["M9", 25.280, 154.780],
    ["M9", 25.280, 156.780],
    ["M9", 25.280, 158.780],
    ["M9", 35.280, 144.780],
    ["M9", 35.280, 146.780],
    ["M9", 35.280, 148.780],
    ["M9", 35.280, 150.780],
    ["M9", 35.280, 152.780],
    ["M9", 35.280, 154.780],
    ["M9", 35.280, 156.780],
    ["M9", 35.280, 158.780],
    ["M9", 25.280, 184.780],
    ["M9", 25.280, 186.780],
    ["M9", 25.280, 188.780],
    ["M9", 25.280, 190.780],
    ["M9", 25.280, 192.780],
    ["M9", 25.280, 194.780],
    ["M9", 25.280, 196.780],
    ["M9", 25.280, 198.780],
    ["M9", 35.280, 184.780],
    ["M9", 35.280, 186.780],
    ["M9", 35.280, 188.780],
    ["M9", 35.280, 190.780],
    ["M9", 35.280, 192.780],
    ["M9", 35.280, 194.780],
    ["M9", 35.280, 196.780],
    ["M9", 35.280, 198.780],
    ["M9", 65.280, 24.780],
    ["M9", 65.280, 26.780],
    ["M9", 65.280, 28.780],
    ["M9", 65.280, 30.780],
    ["M9", 65.280, 32.780],
    ["M9", 65.280, 34.780],
    ["M9", 65.280, 36.780],
    ["M9", 65.280, 38.780],
    ["M9", 75.280, 24.780],
    ["M9", 75.280, 26.780],
    ["M9", 75.280, 28.780],
    ["M9", 75.280, 30.780],
    ["M9", 75.280, 32.780],
    ["M9", 75.280, 34.780],
    ["M9", 75.280, 36.780],
    ["M9", 75.280, 38.780],
    ["M9", 65.280, 64.780],
    ["M9", 65.280, 66.780],
    ["M9", 65.280, 68.780],
    ["M9", 65.280, 70.780],
    ["M9", 65.280, 72.780],
    ["M9", 65.280, 74.780],
    ["M9", 65.280, 76.780],
    ["M9", 65.280, 78.780],
    ["M9", 75.280, 64.780],
    ["M9", 75.280, 66.780],
    ["M9", 75.280, 68.780],
    ["M9", 75.280, 70.780],
    ["M9", 75.280, 72.780],
    ["M9", 75.280, 74.780],
    ["M9", 75.280, 76.780],
    ["M9", 75.280, 78.780],
    ["M9", 65.280, 104.780],
    ["M9", 65.280, 106.780],
    ["M9", 65.280, 108.780],
    ["M9", 65.280, 110.780],
    ["M9", 65.280, 112.780],
    ["M9", 65.280, 114.780],
    ["M9", 65.280, 116.780],
    ["M9", 65.280, 118.780],
    ["M9", 75.280, 104.780],
    ["M9", 75.280, 106.780],
    ["M9", 75.280, 108.780],
    ["M9", 75.280, 110.780],
    ["M9", 75.280, 112.780],
    ["M9", 75.280, 114.780],
    ["M9", 75.280, 116.780],
    ["M9", 75.280, 118.780],
    ["M9", 65.280, 144.780],
    ["M9", 65.280, 146.780],
    ["M9", 65.280, 148.780],
    ["M9", 65.280, 150.780],
    ["M9", 65.280, 152.780],
    ["M9", 65.280, 154.780],
    ["M9", 65.280, 156.780],
    ["M9", 65.280, 158.780],
    ["M9", 75.280, 144.780],
    ["M9", 75.280, 146.780],
    ["M9", 75.280, 148.780],
    ["M9", 75.280, 150.780],
    ["M9", 75.280, 152.780],
    ["M9", 75.280, 154.780],
    ["M9", 75.280, 156.780],
    ["M9", 75.280, 158.780],
    ["M9", 65.280, 184.780],
    ["M9", 65.280, 186.780],
    ["M9", 65.280, 188.780],
    ["M9", 65.280, 190.780],
    ["M9", 65.280, 192.780],
    ["M9", 65.280, 194.780],
    ["M9", 65.280, 196.780],
    ["M9", 65.280, 198.780],
    ["M9", 75.280, 184.780],
    ["M9", 75.280, 186.780],
    ["M9", 75.280, 188.780],
    ["M9", 75.280, 190.780],
    ["M9", 75.280, 192.780],
    ["M9", 75.280, 194.780],
    ["M9", 75.280, 196.780],
    ["M9", 75.280, 198.780],
    ["M9", 105.280, 24.780],
    ["M9", 105.280, 26.780],
    ["M9", 105.280, 28.780],
    ["M9", 105.280, 30.780],
    ["M9", 105.280, 32.780],
    ["M9", 105.280, 34.780],
    ["M9", 105.280, 36.780],
    ["M9", 105.280, 38.780],
    ["M9", 115.280, 24.780],
    ["M9", 115.280, 26.780],
    ["M9", 115.280, 28.780],
    ["M9", 115.280, 30.780],
    ["M9", 115.280, 32.780],
    ["M9", 115.280, 34.780],
    ["M9", 115.280, 36.780],
    ["M9", 115.280, 38.780],
    ["M9", 105.280, 64.780],
    ["M9", 105.280, 66.780],
    ["M9", 105.280, 68.780],
    ["M9", 105.280, 70.780],
    ["M9", 105.280, 72.780],
    ["M9", 105.280, 74.780],
    ["M9", 105.280, 76.780],
    ["M9", 105.280, 78.780],
    ["M9", 115.280, 64.780],
    ["M9", 115.280, 66.780],
    ["M9", 115.280, 68.780],
    ["M9", 115.280, 70.780],
    ["M9", 115.280, 72.780],
    ["M9", 115.280, 74.780],
    ["M9", 115.280, 76.780],
    ["M9", 115.280, 78.780],
    ["M9", 105.280, 104.780],
    ["M9", 105.280, 106.780],
    ["M9", 105.280, 108.780],
    ["M9", 105.280, 110.780],
    ["M9", 105.280, 112.780],
    ["M9", 105.280, 114.780],
    ["M9", 105.280, 116.780],
    ["M9", 105.280, 118.780],
    ["M9", 115.280, 104.780],
    ["M9", 115.280, 106.780],
    ["M9", 115.280, 108.780],
    ["M9", 115.280, 110.780],
    ["M9", 115.280, 112.780],
    ["M9", 115.280, 114.780],
    ["M9", 115.280, 116.780],
    ["M9", 115.280, 118.780],
    ["M9", 105.280, 144.780],
    ["M9", 105.280, 146.780],
    ["M9", 105.280, 148.780],
    ["M9", 105.280, 150.780],
    ["M9", 105.280, 152.780],
    ["M9", 105.280, 154.780],
    ["M9", 105.280, 156.780],
    ["M9", 105.280, 158.780],
    ["M9", 115.280, 144.780],
    ["M9", 115.280, 146.780],
    ["M9", 115.280, 148.780],
    ["M9", 115.280, 150.780],
    ["M9", 115.280, 152.780],
    ["M9", 115.280, 154.780],
    ["M9", 115.280, 156.780],
    ["M9", 115.280, 158.780],
    ["M9", 105.280, 184.780],
    ["M9", 105.280, 186.780],
    ["M9", 105.280, 188.780],
    ["M9", 105.280, 190.780],
    ["M9", 105.280, 192.780],
    ["M9", 105.280, 194.780],
    ["M9", 105.280, 196.780],
    ["M9", 105.280, 198.780],
    ["M9", 115.280, 184.780],
    ["M9", 115.280, 186.780],
    ["M9", 115.280, 188.780],
    ["M9", 115.280, 190.780],
    ["M9", 115.280, 192.780],
    ["M9", 115.280, 194.780],
    ["M9", 115.280, 196.780],
    ["M9", 115.280, 198.780],
    ["M9", 145.280, 24.780],
    ["M9", 145.280, 26.780],
    ["M9", 145.280, 28.780],
    ["M9", 145.280, 30.780],
    ["M9", 145.280, 32.780],
    ["M9", 145.280, 34.780],
    ["M9", 145.280, 36.780],
    ["M9", 145.280, 38.780],
    ["M9", 155.280, 24.780],
    ["M9", 155.280, 26.780],
    ["M9", 155.280, 28.780],
    ["M9", 155.280, 30.780],
    ["M9", 155.280, 32.780],
    ["M9", 155.280, 34.780],
    ["M9", 155.280, 36.780],
    ["M9", 155.280, 38.780],
    ["M9", 145.280, 64.780],
    ["M9", 145.280, 66.780],
    ["M9", 145.280, 68.780],
    ["M9", 145.280, 70.780],
    ["M9", 145.280, 72.780],
    ["M9", 145.280, 74.780],
    ["M9", 145.280, 76.780],
    ["M9", 145.280, 78.780],
    ["M9", 155.280, 64.780],
    ["M9", 155.280, 66.780],
    ["M9", 155.280, 68.780],
    ["M9", 155.280, 70.780],
    ["M9", 155.280, 72.780],
    ["M9", 155.280, 74.780],
    ["M9", 155.280, 76.780],
    ["M9", 155.280, 78.780],
    ["M9", 145.280, 104.780],
    ["M9", 145.280, 106.780],
    ["M9", 145.280, 108.780],
    ["M9", 145.280, 110.780],
    ["M9", 145.280, 112.780],
    ["M9", 145.280, 114.780],
    ["M9", 145.280, 116.780],
    ["M9", 145.280, 118.780],
    ["M9", 155.280, 104.780],
    ["M9", 155.280, 106.780],
    ["M9", 155.280, 108.780],
    ["M9", 155.280, 110.780],
    ["M9", 155.280, 112.780],
    ["M9", 155.280, 114.780],
    ["M9", 155.280, 116.780],
    ["M9", 155.280, 118.780],
    ["M9", 145.280, 144.780],
    ["M9", 145.280, 146.780],
    ["M9", 145.280, 148.780],
    ["M9", 145.280, 150.780],
    ["M9", 145.280, 152.780],
    ["M9", 145.280, 154.780],
    ["M9", 145.280, 156.780],
    ["M9", 145.280, 158.780],
    ["M9", 155.280, 144.780],
    ["M9", 155.280, 146.780],
    ["M9", 155.280, 148.780],
    ["M9", 155.280, 150.780],
    ["M9", 155.280, 152.780],
    ["M9", 155.280, 154.780],
    ["M9", 155.280, 156.780],
    ["M9", 155.280, 158.780],
    ["M9", 145.280, 184.780],
    ["M9", 145.280, 186.780],
    ["M9", 145.280, 188.780],
    ["M9", 145.280, 190.780],
    ["M9", 145.280, 192.780],
    ["M9", 145.280, 194.780],
    ["M9", 145.280, 196.780],
    ["M9", 145.280, 198.780],
    ["M9", 155.280, 184.780],
    ["M9", 155.280, 186.780],
    ["M9", 155.280, 188.780],
    ["M9", 155.280, 190.780],
    ["M9", 155.280, 192.780],
    ["M9", 155.280, 194.780],
    ["M9", 155.280, 196.780],
    ["M9", 155.280, 198.780],
    ["M9", 185.280, 24.780],
    ["M9", 185.280, 26.780],
    ["M9", 185.280, 28.780],
    ["M9", 185.280, 30.780],
    ["M9", 185.280, 32.780],
    ["M9", 185.280, 34.780],
    ["M9", 185.280, 36.780],
    ["M9", 185.280, 38.780],
    ["M9", 195.280, 24.780],
    ["M9", 195.280, 26.780],
    ["M9", 195.280, 28.780],
    ["M9", 195.280, 30.780],
    ["M9", 195.280, 32.780],
    ["M9", 195.280, 34.780],
    ["M9", 195.280, 36.780],
    ["M9", 195.280, 38.780],
    ["M9", 185.280, 64.780],
    ["M9", 185.280, 66.780],
    ["M9", 185.280, 68.780],
    ["M9", 185.280, 70.780],
    ["M9", 185.280, 72.780],
    ["M9", 185.280, 74.780],
    ["M9", 185.280, 76.780],
    ["M9", 185.280, 78.780],
    ["M9", 195.280, 64.780],
    ["M9", 195.280, 66.780],
    ["M9", 195.280, 68.780],
    ["M9", 195.280, 70.780],
    ["M9", 195.280, 72.780],
    ["M9", 195.280, 74.780],
    ["M9", 195.280, 76.780],
    ["M9", 195.280, 78.780],
    ["M9", 185.280, 104.780],
    ["M9", 185.280, 106.780],
    ["M9", 185.280, 108.780],
    ["M9", 185.280, 110.780],
    ["M9", 185.280, 112.780],
    ["M9", 185.280, 114.780],
    ["M9", 185.280, 116.780],
    ["M9", 185.280, 118.780],
    ["M9", 195.280, 104.780],
    ["M9", 195.280, 106.780],
    ["M9", 195.280, 108.780],
    ["M9", 195.280, 110.780],
    ["M9", 195.280, 112.780],
    ["M9", 195.280, 114.780],
    ["M9", 195.280, 116.780],
    ["M9", 195.280, 118.780],
    ["M9", 185.280, 144.780],
    ["M9", 185.280, 146.780],
    ["M9", 185.280, 148.780],
    ["M9", 185.280, 150.780],
    ["M9", 185.280, 152.780],
    ["M9", 185.280, 154.780],
    ["M9", 185.280, 156.780],
    ["M9", 185.280, 158.780],
    ["M9", 195.280, 144.780],
    ["M9", 195.280, 146.780],
    ["M9", 195.280, 148.780],
    ["M9", 195.280, 150.780],
    ["M9", 195.280, 152.780],
    ["M9", 195.280, 154.780],
    ["M9", 195.280, 156.780],
    ["M9", 195.280, 158.780],
    ["M9", 185.280, 184.780],
    ["M9", 185.280, 186.780],
    ["M9", 185.280, 188.780],
    ["M9", 185.280, 190.780],
    ["M9", 185.280, 192.780],
    ["M9", 185.280, 194.780],
    ["M9", 185.280, 196.780],
    ["M9", 185.280, 198.780],
    ["M9", 195.280, 184.780],
    ["M9", 195.280, 186.780],
    ["M9", 195.280, 188.780],
    ["M9", 195.280, 190.780],
    ["M9", 195.280, 192.780],
    ["M9", 195.280, 194.780],
    ["M9", 195.280, 196.780],
    ["M9", 195.280, 198.780]
]
sources.VSS = [
    ["M9", 18.280, 4.780],
    ["M9", 18.280, 6.780],
    ["M9", 18.280, 8.780],
    ["M9", 18.280, 10.780],
    ["M9", 18.280, 12.780],
    ["M9", 18.280, 14.780],
    ["M9", 18.280, 16.780],
    ["M9", 18.280, 18.780],
    ["M9", 8.280, 4.780],
    ["M9", 8.280, 6.780],
    ["M9", 8.280, 8.780],
    ["M9", 8.280, 10.780],
    ["M9", 8.280, 12.780],
    ["M9", 8.280, 14.780],
    ["M9", 8.280, 16.780],
    ["M9", 8.280, 18.780],
    ["M9", 18.280, 44.780],
    ["M9", 18.280, 46.780],
    ["M9", 18.280, 48.780],
    ["M9", 18.280, 50.780],
    ["M9", 18.280, 52.780],
    ["M9", 18.280, 54.780],
    ["M9", 18.280, 56.780],
    ["M9", 18.280, 58.780],
    ["M9", 8.280, 44.780],
    ["M9", 8.280, 46.780],
    ["M9", 8.280, 48.780],
    ["M9", 8.280, 50.780],
    ["M9", 8.280, 52.780],
    ["M9", 8.280, 54.780],
    ["M9", 8.280, 56.780],
    ["M9", 8.280, 58.780],
    ["M9", 18.280, 84.780],
    ["M9", 18.280, 86.780],
    ["M9", 18.280, 88.780],
    ["M9", 18.280, 90.780],
    ["M9", 18.280, 92.780],
    ["M9", 18.280, 94.780],
    ["M9", 18.280, 96.780],
    ["M9", 18.280, 98.780],
    ["M9", 8.280, 84.780],
    ["M9", 8.280, 86.780],
    ["M9", 8.280, 88.780],
    ["M9", 8.280, 90.780],
    ["M9", 8.280, 92.780],
    ["M9", 8.280, 94.780],
    ["M9", 8.280, 96.780],
    ["M9", 8.280, 98.780],
    ["M9", 18.280, 124.780],
    ["M9", 18.280, 126.780],
    ["M9", 18.280, 128.780],
    ["M9", 18.280, 130.780],
    ["M9", 18.280, 132.780],
    ["M9", 18.280, 134.780],
    ["M9", 18.280, 136.780],
    ["M9", 18.280, 138.780],
    ["M9", 8.280, 124.780],
    ["M9", 8.280, 126.780],
    ["M9", 8.280, 128.780],
    ["M9", 8.280, 130.780],
    ["M9", 8.280, 132.780],
    ["M9", 8.280, 134.780],
    ["M9", 8.280, 136.780],
    ["M9", 8.280, 138.780],
    ["M9", 18.280, 164.780],
    ["M9", 18.280, 166.780],
    ["M9", 18.280, 168.780],
    ["M9", 18.280, 170.780],
    ["M9", 18.280, 172.780],
    ["M9", 18.280, 174.780],
    ["M9", 18.280, 176.780],
    ["M9", 18.280, 178.780],
    ["M9", 8.280, 164.780],
    ["M9", 8.280, 166.780],
    ["M9", 8.280, 168.780],
    ["M9", 8.280, 170.780],
    ["M9", 8.280, 172.780],
    ["M9", 8.280, 174.780],
    ["M9", 8.280, 176.780],
    ["M9", 8.280, 178.780],
    ["M9", 18.280, 204.780],
    ["M9", 18.280, 206.780],
    ["M9", 18.280, 208.780],
    ["M9", 18.280, 210.780],
    ["M9", 18.280, 212.780],
    ["M9", 18.280, 214.780],
    ["M9", 18.280, 216.780],
    ["M9", 18.280, 218.780],
    ["M9", 8.280, 204.780],
    ["M9", 8.280, 206.780],
    ["M9", 8.280, 208.780],
    ["M9", 8.280, 210.780],
    ["M9", 8.280, 212.780],
    ["M9", 8.280, 214.780],
    ["M9", 8.280, 216.780],
    ["M9", 8.280, 218.780],
    ["M9", 48.280, 4.780],
    ["M9", 48.280, 6.780],
    ["M9", 48.280, 8.780],
    ["M9", 48.280, 10.780],
    ["M9", 48.280, 12.780],
    ["M9", 48.280, 14.780],
    ["M9", 48.280, 16.780],
    ["M9", 48.280, 18.780],
    ["M9", 58.280, 4.780],
    ["M9", 58.280, 6.780],
    ["M9", 58.280, 8.780],
    ["M9", 58.280, 10.780],
    ["M9", 58.280, 12.780],
    ["M9", 58.280, 14.780],
    ["M9", 58.280, 16.780],
    ["M9", 58.280, 18.780],
    ["M9", 48.280, 44.780],
    ["M9", 48.280, 46.780],
    ["M9", 48.280, 48.780],
    ["M9", 48.280, 50.780],
    ["M9", 48.280, 52.780],
    ["M9", 48.280, 54.780],
    ["M9", 48.280, 56.780],
    ["M9", 48.280, 58.780],
    ["M9", 58.280, 44.780],
    ["M9", 58.280, 46.780],
    ["M9", 58.280, 48.780],
    ["M9", 58.280, 50.780],
    ["M9", 58.280, 52.780],
    ["M9", 58.280, 54.780],
    ["M9", 58.280, 56.780],
    ["M9", 58.280, 58.780],
    ["M9", 48.280, 84.780],
    ["M9", 48.280, 86.780],
    ["M9", 48.280, 88.780],
    ["M9", 48.280, 90.780],
    ["M9", 48.280, 92.780],
    ["M9", 48.280, 94.780],
    ["M9", 48.280, 96.780],
    ["M9", 48.280, 98.780],
    ["M9", 58.280, 84.780],
    ["M9", 58.280, 86.780],
    ["M9", 58.280, 88.780],
    ["M9", 58.280, 90.780],
    ["M9", 58.280, 92.780],
    ["M9", 58.280, 94.780],
    ["M9", 58.280, 96.780],
    ["M9", 58.280, 98.780],
    ["M9", 48.280, 124.780],
    ["M9", 48.280, 126.780],
    ["M9", 48.280, 128.780],
    ["M9", 48.280, 130.780],
    ["M9", 48.280, 132.780],
    ["M9", 48.280, 134.780],
    ["M9", 48.280, 136.780],
    ["M9", 48.280, 138.780],
    ["M9", 58.280, 124.780],
    ["M9", 58.280, 126.780],
    ["M9", 58.280, 128.780],
    ["M9", 58.280, 130.780],
    ["M9", 58.280, 132.780],
    ["M9", 58.280, 134.780],
    ["M9", 58.280, 136.780],
    ["M9", 58.280, 138.780],
    ["M9", 48.280, 164.780],
    ["M9", 48.280, 166.780],
    ["M9", 48.280, 168.780],
    ["M9", 48.280, 170.780],
    ["M9", 48.280, 172.780],
    ["M9", 48.280, 174.780],
    ["M9", 48.280, 176.780],
    ["M9", 48.280, 178.780],
    ["M9", 58.280, 164.780],
    ["M9", 58.280, 166.780],
    ["M9", 58.280, 168.780],
    ["M9", 58.280, 170.780],
    ["M9", 58.280, 172.780],
    ["M9", 58.280, 174.780],
    ["M9", 58.280, 176.780],
    ["M9", 58.280, 178.780],
    ["M9", 48.280, 204.780],
    ["M9", 48.280, 206.780],
    ["M9", 48.280, 208.780],
    ["M9", 48.280, 210.780],
    ["M9", 48.280, 212.780],
    ["M9", 48.280, 214.780],
    ["M9", 48.280, 216.780],
    ["M9", 48.280, 218.780],
    ["M9", 58.280, 204.780],
    ["M9", 58.280, 206.780],
    ["M9", 58.280, 208.780],
    ["M9", 58.280, 210.780],
    ["M9", 58.280, 212.780],
    ["M9", 58.280, 214.780],
    ["M9", 58.280, 216.780],
    ["M9", 58.280, 218.780],
    ["M9", 88.280, 4.780],
    ["M9", 88.280, 6.780],
    ["M9", 88.280, 8.780],
    ["M9", 88.280, 10.780],
    ["M9", 88.280, 12.780],
    ["M9", 88.280, 14.780],
    ["M9", 88.280, 16.780],
    ["M9", 88.280, 18.780],
    ["M9", 98.280, 4.780],
    ["M9", 98.280, 6.780],
    ["M9", 98.280, 8.780],
    ["M9", 98.280, 10.780],
    ["M9", 98.280, 12.780],
    ["M9", 98.280, 14.780],
    ["M9", 98.280, 16.780],
    ["M9", 98.280, 18.780],
    ["M9", 88.280, 44.780],
    ["M9", 88.280, 46.780],
    ["M9", 88.280, 48.780],
    ["M9", 88.280, 50.780],
    ["M9", 88.280, 52.780],
    ["M9", 88.280, 54.780],
    ["M9", 88.280, 56.780],
    ["M9", 88.280, 58.780],
    ["M9", 98.280, 44.780],
    ["M9", 98.280, 46.780],
    ["M9", 98.280, 48.780],
    ["M9", 98.280, 50.780],
    ["M9", 98.280, 52.780],
    ["M9", 98.280, 54.780],
    ["M9", 98.280, 56.780],
    ["M9", 98.280, 58.780],
    ["M9", 88.280, 84.780],
    ["M9", 88.280, 86.780],
    ["M9", 88.280, 88.780],
    ["M9", 88.280, 90.780],
    ["M9", 88.280, 92.780],
    ["M9", 88.280, 94.780],
    ["M9", 88.280, 96.780],
    ["M9", 88.280, 98.780],
    ["M9", 98.280, 84.780],
    ["M9", 98.280, 86.780],
    ["M9", 98.280, 88.780],
    ["M9", 98.280, 90.780],
    ["M9", 98.280, 92.780],
    ["M9", 98.280, 94.780],
    ["M9", 98.280, 96.780],
    ["M9", 98.280, 98.780],
    ["M9", 88.280, 124.780],
    ["M9", 88.280, 126.780],
    ["M9", 88.280, 128.780],
    ["M9", 88.280, 130.780],
    ["M9", 88.280, 132.780],
    ["M9", 88.280, 134.780],
    ["M9", 88.280, 136.780],
    ["M9", 88.280, 138.780],
    ["M9", 98.280, 124.780],
    ["M9", 98.280, 126.780],
    ["M9", 98.280, 128.780],
    ["M9", 98.280, 130.780],
    ["M9", 98.280, 132.780],
    ["M9", 98.280, 134.780],
    ["M9", 98.280, 136.780],
    ["M9", 98.280, 138.780],
    ["M9", 88.280, 164.780],
    ["M9", 88.280, 166.780],
    ["M9", 88.280, 168.780],
    ["M9", 88.280, 170.780],
    ["M9", 88.280, 172.780],
    ["M9", 88.280, 174.780],
    ["M9", 88.280, 176.780],
    ["M9", 88.280, 178.780],
    ["M9", 98.280, 164.780],
    ["M9", 98.280, 166.780],
    ["M9", 98.280, 168.780],
    ["M9", 98.280, 170.780],
    ["M9", 98.280, 172.780],
    ["M9", 98.280, 174.780],
    ["M9", 98.280, 176.780],
    ["M9", 98.280, 178.780],
    ["M9", 88.280, 204.780],
    ["M9", 88.280, 206.780],
    ["M9", 88.280, 208.780],
    ["M9", 88.280, 210.780],
    ["M9", 88.280, 212.780],
    ["M9", 88.280, 214.780],
    ["M9", 88.280, 216.780],
    ["M9", 88.280, 218.780],
    ["M9", 98.280, 204.780],
    ["M9", 98.280, 206.780],
    ["M9", 98.280, 208.780],
    ["M9", 98.280, 210.780],
    ["M9", 98.280, 212.780],
    ["M9", 98.280, 214.780],
    ["M9", 98.280, 216.780],
    ["M9", 98.280, 218.780],
    ["M9", 128.280, 4.780],
    ["M9", 128.280, 6.780],
    ["M9", 128.280, 8.780],
    ["M9", 128.280, 10.780],
    ["M9", 128.280, 12.780],
    ["M9", 128.280, 14.780],
    ["M9", 128.280, 16.780],
    ["M9", 128.280, 18.780],
    ["M9", 138.280, 4.780],
    ["M9", 138.280, 6.780],
    ["M9", 138.280, 8.780],
    ["M9", 138.280, 10.780],
    ["M9", 138.280, 12.780],
    ["M9", 138.280, 14.780],
    ["M9", 138.280, 16.780],
    ["M9", 138.280, 18.780],
    ["M9", 128.280, 44.780],
    ["M9", 128.280, 46.780],
    ["M9", 128.280, 48.780],
    ["M9", 128.280, 50.780],
    ["M9", 128.280, 52.780],
    ["M9", 128.280, 54.780],
    ["M9", 128.280, 56.780],
    ["M9", 128.280, 58.780],
    ["M9", 138.280, 44.780],
    ["M9", 138.280, 46.780],
    ["M9", 138.280, 48.780],
    ["M9", 138.280, 50.780],
    ["M9", 138.280, 52.780],
    ["M9", 138.280, 54.780],
    ["M9", 138.280, 56.780],
    ["M9", 138.280, 58.780],
    ["M9", 128.280, 84.780],
    ["M9", 128.280, 86.780],
    ["M9", 128.280, 88.780],
    ["M9", 128.280, 90.780],
    ["M9", 128.280, 92.780],
    ["M9", 128.280, 94.780],
    ["M9", 128.280, 96.780],
    ["M9", 128.280, 98.780],
    ["M9", 138.280, 84.780],
    ["M9", 138.280, 86.780],
    ["M9", 138.280, 88.780],
    ["M9", 138.280, 90.780],
    ["M9", 138.280, 92.780],
    ["M9", 138.280, 94.780],
    ["M9", 138.280, 96.780],
    ["M9", 138.280, 98.780],
    ["M9", 128.280, 124.780],
    ["M9", 128.280, 126.780],
    ["M9", 128.280, 128.780],
    ["M9", 128.280, 130.780],
    ["M9", 128.280, 132.780],
    ["M9", 128.280, 134.780],
    ["M9", 128.280, 136.780],
    ["M9", 128.280, 138.780],
    ["M9", 138.280, 124.780],
    ["M9", 138.280, 126.780],
    ["M9", 138.280, 128.780],
    ["M9", 138.280, 130.780],
    ["M9", 138.280, 132.780],
    ["M9", 138.280, 134.780],
    ["M9", 138.280, 136.780],
    ["M9", 138.280, 138.780],
    ["M9", 128.280, 164.780],
    ["M9", 128.280, 166.780],
    ["M9", 128.280, 168.780],
    ["M9", 128.280, 170.780],
    ["M9", 128.280, 172.780],
    ["M9", 128.280, 174.780],
    ["M9", 128.280, 176.780],
    ["M9", 128.280, 178.780],
    ["M9", 138.280, 164.780],
    ["M9", 138.280, 166.780],
    ["M9", 138.280, 168.780],
    ["M9", 138.280, 170.780],
    ["M9", 138.280, 172.780],
    ["M9", 138.280, 174.780],
    ["M9", 138.280, 176.780],
    ["M9", 138.280, 178.780],
    ["M9", 128.280, 204.780],
    ["M9", 128.280, 206.780],
    ["M9", 128.280, 208.780],
    ["M9", 128.280, 210.780],
    ["M9", 128.280, 212.780],
    ["M9", 128.280, 214.780],
    ["M9", 128.280, 216.780],
    ["M9", 128.280, 218.780],
    ["M9", 138.280, 204.780],
    ["M9", 138.280, 206.780],
    ["M9", 138.280, 208.780],
    ["M9", 138.280, 210.780],
    ["M9", 138.280, 212.780],
    ["M9", 138.280, 214.780],
    ["M9", 138.280, 216.780],
    ["M9", 138.280, 218.780],
    ["M9", 168.280, 4.780],
    ["M9", 168.280, 6.780],
    ["M9", 168.280, 8.780],
    ["M9", 168.280, 10.780],
    ["M9", 168.280, 12.780],
    ["M9", 168.280, 14.780],
    ["M9", 168.280, 16.780],
    ["M9", 168.280, 18.780],
    ["M9", 178.280, 4.780],
    ["M9", 178.280, 6.780],
    ["M9", 178.280, 8.780],
    ["M9", 178.280, 10.780],
    ["M9", 178.280, 12.780],
    ["M9", 178.280, 14.780],
    ["M9", 178.280, 16.780],
    ["M9", 178.280, 18.780],
    ["M9", 168.280, 44.780],
    ["M9", 168.280, 46.780],
    ["M9", 168.280, 48.780],
    ["M9", 168.280, 50.780],
    ["M9", 168.280, 52.780],
    ["M9", 168.280, 54.780],
    ["M9", 168.280, 56.780],
    ["M9", 168.280, 58.780],
    ["M9", 178.280, 44.780],
    ["M9", 178.280, 46.780],
    ["M9", 178.280, 48.780],
    ["M9", 178.280, 50.780],
    ["M9", 178.280, 52.780],
    ["M9", 178.280, 54.780],
    ["M9", 178.280, 56.780],
    ["M9", 178.280, 58.780],
    ["M9", 168.280, 84.780],
    ["M9", 168.280, 86.780],
    ["M9", 168.280, 88.780],
    ["M9", 168.280, 90.780],
    ["M9", 168.280, 92.780],
    ["M9", 168.280, 94.780],
    ["M9", 168.280, 96.780],
    ["M9", 168.280, 98.780],
    ["M9", 178.280, 84.780],
    ["M9", 178.280, 86.780],
    ["M9", 178.280, 88.780],
    ["M9", 178.280, 90.780],
    ["M9", 178.280, 92.780],
    ["M9", 178.280, 94.780],
    ["M9", 178.280, 96.780],
    ["M9", 178.280, 98.780],
    ["M9", 168.280, 124.780],
    ["M9", 168.280, 126.780],
    ["M9", 168.280, 128.780],
    ["M9", 168.280, 130.780],
    ["M9", 168.280, 132.780],
    ["M9", 168.280, 134.780],
    ["M9", 168.280, 136.780],
    ["M9", 168.280, 138.780],
    ["M9", 178.280, 124.780],
    ["M9", 178.280, 126.780],
    ["M9", 178.280, 128.780],
    ["M9", 178.280, 130.780],
    ["M9", 178.280, 132.780],
    ["M9", 178.280, 134.780],
    ["M9", 178.280, 136.780],
    ["M9", 178.280, 138.780],
    ["M9", 168.280, 164.780],
    ["M9", 168.280, 166.780],
    ["M9", 168.280, 168.780],
    ["M9", 168.280, 170.780],
    ["M9", 168.280, 172.780],
    ["M9", 168.280, 174.780],
    ["M9", 168.280, 176.780],
    ["M9", 168.280, 178.780],
    ["M9", 178.280, 164.780],
    ["M9", 178.280, 166.780],
    ["M9", 178.280, 168.780],
    ["M9", 178.280, 170.780],
    ["M9", 178.280, 172.780],
    ["M9", 178.280, 174.780],
    ["M9", 178.280, 176.780],
    ["M9", 178.280, 178.780],
    ["M9", 168.280, 204.780],
    ["M9", 168.280, 206.780],
    ["M9", 168.280, 208.780],
    ["M9", 168.280, 210.780],
    ["M9", 168.280, 212.780],
    ["M9", 168.280, 214.780],
    ["M9", 168.280, 216.780],
    ["M9", 168.280, 218.780],
    ["M9", 178.280, 204.780],
    ["M9", 178.280, 206.780],
    ["M9", 178.280, 208.780],
    ["M9", 178.280, 210.780],
    ["M9", 178.280, 212.780],
    ["M9", 178.280, 214.780],
    ["M9", 178.280, 216.780],
    ["M9", 178.280, 218.780],
    ["M9", 208.280, 4.780],
    ["M9", 208.280, 6.780],
    ["M9", 208.280, 8.780],
    ["M9", 208.280, 10.780],
    ["M9", 208.280, 12.780],
    ["M9", 208.280, 14.780],
    ["M9", 208.280, 16.780],
    ["M9", 208.280, 18.780],
    ["M9", 218.280, 4.780],
    ["M9", 218.280, 6.780],
    ["M9", 218.280, 8.780],
    ["M9", 218.280, 10.780],
    ["M9", 218.280, 12.780],
    ["M9", 218.280, 14.780],
    ["M9", 218.280, 16.780],
    ["M9", 218.280, 18.780],
    ["M9", 208.280, 44.780],
    ["M9", 208.280, 46.780],
    ["M9", 208.280, 48.780],
    ["M9", 208.280, 50.780],
    ["M9", 208.280, 52.780],
    ["M9", 208.280, 54.780],
    ["M9", 208.280, 56.780],
    ["M9", 208.280, 58.780],
    ["M9", 218.280, 44.780],
    ["M9", 218.280, 46.780],
    ["M9", 218.280, 48.780],
    ["M9", 218.280, 50.780],
    ["M9", 218.280, 52.780],
    ["M9", 218.280, 54.780],
    ["M9", 218.280, 56.780],
    ["M9", 218.280, 58.780],
    ["M9", 208.280, 84.780],
    ["M9", 208.280, 86.780],
    ["M9", 208.280, 88.780],
    ["M9", 208.280, 90.780],
    ["M9", 208.280, 92.780],
    ["M9", 208.280, 94.780],
    ["M9", 208.280, 96.780],
    ["M9", 208.280, 98.780],
    ["M9", 218.280, 84.780],
    ["M9", 218.280, 86.780],
    ["M9", 218.280, 88.780],
    ["M9", 218.280, 90.780],
    ["M9", 218.280, 92.780],
    ["M9", 218.280, 94.780],
    ["M9", 218.280, 96.780],
    ["M9", 218.280, 98.780],
    ["M9", 208.280, 124.780],
    ["M9", 208.280, 126.780],
    ["M9", 208.280, 128.780],
    ["M9", 208.280, 130.780],
    ["M9", 208.280, 132.780],
    ["M9", 208.280, 134.780],
    ["M9", 208.280, 136.780],
    ["M9", 208.280, 138.780],
    ["M9", 218.280, 124.780],
    ["M9", 218.280, 126.780],
    ["M9", 218.280, 128.780],
    ["M9", 218.280, 130.780],
    ["M9", 218.280, 132.780],
    ["M9", 218.280, 134.780],
    ["M9", 218.280, 136.780],
    ["M9", 218.280, 138.780],
    ["M9", 208.280, 164.780],
    ["M9", 208.280, 166.780],
    ["M9", 208.280, 168.780],
    ["M9", 208.280, 170.780],
    ["M9", 208.280, 172.780],
    ["M9", 208.280, 174.780],
    ["M9", 208.280, 176.780],
    ["M9", 208.280, 178.780],
    ["M9", 218.280, 164.780],
    ["M9", 218.280, 166.780],
    ["M9", 218.280, 168.780],
    ["M9", 218.280, 170.780],
    ["M9", 218.280, 172.780],
    ["M9", 218.280, 174.780],
    ["M9", 218.280, 176.780],
    ["M9", 218.280, 178.780],
    ["M9", 208.280, 204.780],
    ["M9", 208.280, 206.780],
    ["M9", 208.280, 208.780],
    ["M9", 208.280, 210.780],
    ["M9", 208.280, 212.780],
    ["M9", 208.280, 214.780],
    ["M9", 208.280, 216.780],
    ["M9", 208.280, 218.780],
    ["M9", 218.280, 204.780],
    ["M9", 218.280, 206.780],
    ["M9", 218.280, 208.780],
    ["M9", 218.280, 210.780],
    ["M9", 218.280, 212.780],
    ["M9", 218.280, 214.780],
    ["M9", 218.280, 216.780],
    ["M9", 218.280, 218.780]
]

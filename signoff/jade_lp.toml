# Sign-off configuration of the low-power level jade_lp
# Revision 1.1 with its memory clocks gated, laid out from synthesis in jade's
# die and pins, at jade's targets and at most 80.0 mW on the workload.
include = "signoff/jade_lp.limits.toml"
design = "designs/jade_lp.json"
patience = 3

[files]
synth = "build/jade_lp/synth/jade.v"
def = "build/jade_lp/flow/jade_final.def"
gds = "build/jade_lp/flow/jade.gds"

# The level's abstract must fit the SoC's slot for jade, so its pins and
# outline are held to jade's final layout.
[frozen]
start = "build/flow/jade_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "jade_lp replaces jade in the same slot, with the same die and pins"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jade_shift.sdc"]

# memories, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"

# inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]"]
reason = "bits 7:4 are reserved in every writable register (CONFIG, IRQ_STATUS, IRQ_ENABLE, CONTROL)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "released through the two-stage reset synchroniser of core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stages"]
modes = ["func"]
reason = "released through the two-stage reset synchroniser of fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "u_core_reset_sync.stages[1]"]
to = ["u_regs.u_core_reset_sync.first"]
modes = ["func"]
reason = "the core's synchronised reset, read as status on the fabric side through a two-stage synchroniser"

# The synchronised resets assert at once, as the specification asks, so that
# no port completes a transfer in reset. Their assertion therefore reaches the
# synchronous resets, clock-gate enables and port gates of their own domain
# asynchronously, while their release is synchronous and timed. A flip-flop
# that goes metastable on assertion settles in reset, because the reset stays
# asserted for the minimum length of the specification.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous assertion of the synchronised reset inside its own domain; release comes from the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_handshake.request", "u_regs.u_config_handshake.acknowledge", "u_regs.u_report_handshake.request", "u_regs.u_report_handshake.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_handshake.held", "u_regs.u_report_handshake.held"]
reason = "held words, loaded only while the handshake is idle and copied when the synchronised request rises"

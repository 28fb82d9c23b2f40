# Base revision of the phase-coherence engine
include = ["signoff/pce.limits.toml", "signoff/pce_feed.toml"]
design = "design.json"

# Flow build folder and variant: base is the routed flow, eco its timing ECO (make eco), function the
# functional ECO on it (make function), and fill that database with the block's fill (make fill), which
# is the signed-off database (-D flow=build/NAME -D variant=fill). The netlist is the present RTL's own
# synthesis (make function-synth).
[vars]
flow = "build/flow"
variant = "fill"

[files]
synth = "$flow/function-synth/results/ihp-sg13g2/pce/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/pce/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/pce/$variant/6_final.gds"

# DRC runs the kit's main rule set. Its density rules stay off here (decks.density unset): they judge a
# whole chip, and one of their layers, TopMetal2, is the chip's. The block's GDS carries its own fill
# (flow/fill.mk), and a run of its own with density on (make density-base, density-trim) requires every
# density rule of the block's layers to pass (scripts/density_check.py). The kit's extra rule set, which its DRC
# documentation (SG13G2 Klayout-DRC, the note on rule sets) calls residual rules, not verified or tested
# and slower, is left out, as sign-off leaves it out at a release of over 10,000 cells. On this block it
# takes 92 of the 100 minutes of DRC, which a clean make signoff cannot spend on the trimmed revision's
# critical path. Release 1.0's layout of each revision passed the extra rules too, in a full run on its
# final database with this key unset (runs/route-base.rst, runs/eco-trim.rst). The present layouts have
# not been run with them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/pce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hand-off views of the base revision (make views), committed and built
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/views/base/*.lib"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"

# Register port crossings (interface specification, register handshake)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_front.request_level", "u_csr.u_register_file.acknowledge_level"]
reason = "four-phase handshake levels, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
modes = ["func"]
reason = "the register-port reset enters clk_csr through its reset synchronizer and clk_core through a two-flop synchronizer, which clears the core side of the register port at one clk_core edge (reset-domain crossing, bench run reset_phases)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_front.request_address", "u_csr.u_front.request_write", "u_csr.u_front.request_write_data"]
reason = "held from the request level's rise to the acknowledge and never reset, so a reset of the register port alone leaves them as the core reads them; the core reads them only once the synchronized request level is high (assertion in pce_csr_front)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_register_file.response_read_data", "u_csr.u_register_file.response_error"]
reason = "taken an edge before the acknowledge level rises and held to the next request; only the synchronized register-port reset clears them, at a clk_core edge, and the acknowledge rises only while the core is out of reset, so a response that a core reset mixed is never acknowledged (reset-domain crossing, bench run reset_phases); the register port takes them only once the synchronized acknowledge level is high"

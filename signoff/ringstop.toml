# Sign-off configuration of the ring stop
include = "signoff/ringstop.limits.toml"
design = "design.json"
# Every tool's time-out three times over: on the routed database (78,000 cells, 3,900 ports) the
# timing audit of the func mode at SS had not finished in the default 60 minutes.
patience = 3

# A netlist or database of an earlier stage can stand in while working, e.g.
#   signoff run signoff/ringstop.toml --only gatesim -D final_db=build/place/ringstop.odb --out DIR
# and a GDS streamed from it by -D final_gds=PATH.
[vars]
gate_netlist = "build/synth/ringstop.v"
final_db = "build/final/ringstop.odb"
final_gds = "build/final/ringstop.gds"

[files]
synth = "$gate_netlist"
odb = "$final_db"
gds = "$final_gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's deck runs in sampled windows and misses line ends on adjacent tracks and at short
# edges. This deck measures those rules, and the bends of M4 to M7, over the whole die.
[decks]
own = ["checks/short_edges.drc"]

# Lane buffer SRAM of the platform, with the project's model of the LEF's ports
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

# The stop writes the source stop, source agent, eject and age fields of every injected flit
# itself and ignores what the agent drives there (Ring stop interface, Flit), so those bits of
# the two injection ports are read by nothing
[[allow]]
what = "unread_input"
names = ["core_inj_flit[6]", "core_inj_flit[7]", "core_inj_flit[8]", "core_inj_flit[9]",
         "core_inj_flit[10]", "core_inj_flit[11]", "core_inj_flit[15]", "core_inj_flit[16]",
         "core_inj_flit[17]", "core_inj_flit[18]", "core_inj_flit[19]", "core_inj_flit[20]",
         "core_inj_flit[21]", "core_inj_flit[22]", "core_inj_flit[23]", "core_inj_flit[24]",
         "core_inj_flit[25]", "llc_inj_flit[6]", "llc_inj_flit[7]", "llc_inj_flit[8]",
         "llc_inj_flit[9]", "llc_inj_flit[10]", "llc_inj_flit[11]", "llc_inj_flit[15]",
         "llc_inj_flit[16]", "llc_inj_flit[17]", "llc_inj_flit[18]", "llc_inj_flit[19]",
         "llc_inj_flit[20]", "llc_inj_flit[21]", "llc_inj_flit[22]", "llc_inj_flit[23]",
         "llc_inj_flit[24]", "llc_inj_flit[25]"]
reason = "bits 6 to 11, 15 and 16 to 25 of an injected flit are written by the stop; the interface specification has the agent's values there ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains after placement; the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The two rules that the Murphi models rejected, put back into a copy of the RTL: each must fail
# the bench run that replays its counterexample at the pins
[[fault]]
patch = "tests/cases/rtl_old_full_room.patch"
fails = "bench:run/test=full_room,seed=14,stop=11,then_test=bypass_credit,then_seed=15,then_stop=3"

[[fault]]
patch = "tests/cases/rtl_old_release_at_grant.patch"
fails = "bench:run/test=full_room,seed=14,stop=11,then_test=bypass_credit,then_seed=15,then_stop=3"

include = ["signoff/rds_scanner_eco.limits.toml", "signoff/rds_scanner.bumps.toml"]
design = "eco/design.json"

[files]
synth = "build/flow/revb/results/asap7/rds_scanner/revb/1_2_yosys.v"
odb = "build/flow/revb/results/asap7/rds_scanner/revb/6_final.odb"
gds = "build/flow/revb/results/asap7/rds_scanner/revb/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/rds_scanner.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rds_scanner.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# POWER
# The full-load window of the workload run gives the power that the IR drop is taken at.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement; the ECO's new registers are scan flops stitched into those chains"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge", "configured",
        "u_config_sync.status_request", "u_config_sync.status_acknowledge", "ring_reset_n"]
reason = "handshake toggles, the configured level and the ring's synchronised reset (the second stage of u_ring_reset, named after its net), each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_held", "u_config_sync.config_held_initial"]
reason = "held configuration word, one bit wider for the retry mode, loaded only while the handshake is idle and captured after the synchronised request changes"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_held"]
reason = "held status snapshot, captured in the ring after the synchronised acknowledge changes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pe_event_data[15]", "pe_event_data[16]", "pe_event_data[17]", "pe_event_data[18]", "pe_event_data[19]",
         "pe_event_data[20]", "pe_event_data[21]", "pe_event_data[22]", "pe_event_data[23]"]
reason = "bits 23 to 15 of a program or erase event are ignored, as the interface specification gives"

[[allow]]
what = "constant_output"
names = ["refresh_data[25]", "refresh_data[26]", "refresh_data[27]", "refresh_data[28]", "refresh_data[29]",
         "refresh_data[30]", "refresh_data[31]"]
reason = "bits 31 to 25 of a refresh request are zero, as the interface specification gives"

# FROZEN
# Rev B starts from rev A's routed database as rev A's make builds it. The power grid's own layers (M8, M9 and
# the cuts to them) carry no signal, so the ECO's routing leaves them as they were.
[frozen]
start = "build/flow/banks16/results/asap7/rds_scanner/banks16/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_ring_node.retry_double", "u_config_sync.config_held[82]", "g_lane[0].u_count_lane.retry_double",
          "g_lane[0].u_count_lane.lane_retry_double", "g_lane[1].u_count_lane.lane_retry_double",
          "g_lane[2].u_count_lane.lane_retry_double", "g_lane[3].u_count_lane.lane_retry_double",
          "g_lane[4].u_count_lane.lane_retry_double", "g_lane[5].u_count_lane.lane_retry_double",
          "g_lane[6].u_count_lane.lane_retry_double", "g_lane[7].u_count_lane.lane_retry_double",
          "g_lane[8].u_count_lane.lane_retry_double", "g_lane[9].u_count_lane.lane_retry_double",
          "g_lane[10].u_count_lane.lane_retry_double", "g_lane[11].u_count_lane.lane_retry_double",
          "g_lane[12].u_count_lane.lane_retry_double", "g_lane[13].u_count_lane.lane_retry_double",
          "g_lane[14].u_count_lane.lane_retry_double", "g_lane[15].u_count_lane.lane_retry_double"]
reason = "the ECO's 19 new registers (the ring's RETRY_MODE bit, its bit of the held word, the core's copy and one copy a lane) join existing clock leaves of their own clock and gate, so the clock tree gains them as sinks and nothing else"

include = "signoff/smap.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/smap"
stage = "7_eco"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/smap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smap_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the power grid and the chains are stitched by placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset enters only the first stage of smap_reset_sync in its own clock domain, which synchronizes both its assertion and its release"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.u_request_sync.async_in[0]_reg", "u_regs.u_ack_sync.async_in[0]_reg", "active_set_reg", "core_reset_reg", "core_status[*]_reg", "late_symbol_sticky_reg", "ru_error_sticky_reg", "stbc_overflow_sticky_reg"]
reason = "the apply request, its acknowledge and the core status bits are levels held for many cycles of the receiving clock, each through a two-flop smap_sync"

[[crossing]]
scheme = "qualified"
from = ["transfer_shift[*]_reg", "transfer_mode[*]_reg", "transfer_ru_map[*]_reg", "transfer_clear_sticky_reg", "transfer_discard_load_reg"]
reason = "the transfer register changes only when a request starts, and the core copies it into the armed settings only while the synchronized request is high"

# POWER
# The sustained direct-mode run gives the activity, over its traffic window only. The specification's targets are
# at SS, so the drop is judged there, where the supply is lowest.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
corner = "SS"

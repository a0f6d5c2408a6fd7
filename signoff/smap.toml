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
from = ["u_settings.u_request_sync.async_in[0]_reg", "u_regs.u_ack_sync.async_in[0]_reg", "active_set_reg", "core_reset_reg", "core_status[*]_reg", "late_symbol_sticky_reg", "ru_error_sticky_reg", "stbc_overflow_sticky_reg", "clipped_sticky[*]_reg"]
reason = "the apply request and its acknowledge are a four-phase handshake, each level held until the other side has seen it through its two-flop smap_sync; the acknowledge has no reset, so a core reset never cuts a handshake, and the short acknowledge that a request dropped by cfg_rst_n can still draw has fallen before the configuration logic leaves reset. The core status bits, the clip bits among them, are levels held for many cycles of cfg_clk, each through a two-flop smap_sync"

[[crossing]]
scheme = "qualified"
from = ["transfer_shift[*]_reg", "transfer_mode[*]_reg", "transfer_ru_map[*]_reg", "transfer_clear_sticky_reg", "transfer_discard_load_reg"]
reason = "the transfer register changes only when a request starts, and the core copies it into the armed settings only while the synchronized request is high"

# HAND-OFF VIEWS
# The views committed in views/ (make views) must equal the ones rebuilt from this layout.
[[rebuilt]]
committed = "views/smap.lef"
built = "$build/handoff/smap.lef"

[[rebuilt]]
committed = "views/smap_ss.lib"
built = "$build/handoff/smap_ss.lib"

[[rebuilt]]
committed = "views/smap_ff.lib"
built = "$build/handoff/smap_ff.lib"

[[rebuilt]]
committed = "views/smap_func.sdc"
built = "$build/handoff/smap_func.sdc"

[[rebuilt]]
committed = "views/smap_shift.sdc"
built = "$build/handoff/smap_shift.sdc"

# STEERING TAG BENCH
# The skip rule's cases, each output tone against the model. The locked bench takes no new runs.
[[extra_bench]]
top = "smap_tag_tb"
files = ["tb/smap_tag_tb.sv"]
inc = ["tests"]
plusargs = ["+case=group_once", "+case=next_group", "+case=new_set", "+case=arm_edge", "+case=two_applies", "+case=core_reset", "+case=stbc"]
timescale = "1ns/1ps"

# EDGE BENCH
# A queued apply behind one that a core reset cuts, swept over reset edges and cfg_clk phases, and strobes inside
# the previous tone's slot in direct and STBC mode.
[[extra_bench]]
top = "smap_edge_tb"
files = ["tb/smap_edge_tb.sv"]
plusargs = ["+case=apply_core_reset", "+case=strobe_slot"]
timescale = "1ns/1ps"

# POWER
# The sustained direct-mode run gives the activity, over its traffic window only. The specification's targets are
# at SS, so the drop is judged there, where the supply is lowest.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
corner = "SS"

# FAULTS
# Each patch brings back the failing case of one row of the design review.
[[fault]]
patch = "tests/faults/r1_stbc_pair_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_lane_sample_12bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_set_swap_on_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_shared_mode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r6_staging_write_wait.patch"
fails = "bench"

# The transfer register's reset changes what the core copies only when a packet start holds the copy off until one
# of the two core edges before the configuration logic leaves reset. test=cfg_reset sweeps the strobe across them.
[[fault]]
patch = "tests/faults/r7_transfer_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r7_stale_acknowledge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r8_symbol_adopt.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r9_ready_reset_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r10_gate_reset_override.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c2_open_complete_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c3_async_reset_chain.patch"
command = "checks/reset_sync.sh reset_sync_fault"
says = "FAIL reset_sync"

[[fault]]
patch = "tests/faults/c4_no_first_word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c5_keep_cut_packet.patch"
fails = "bench"

# Each patch plants a fault that one of the later bench cases was written to find: phase sweeps, a full skid
# buffer, applies around a packet start, status reads, latency by mode and each reset alone.
[[fault]]
patch = "tests/faults/gap_ack_sync.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_skid_full.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_skid_rate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_apply_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_status_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_latency_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_ready_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_cfg_reset_load.patch"
fails = "bench"

# The clip status: the first three bring back the failing cases E1, E4 and E5 of the design review of the clip
# status, and the other two the bench's cases at the exact limits and after a clear.
[[fault]]
patch = "tests/faults/e1_rows_from_rotator.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/e4_set_without_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/e5_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_clip_at_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_clip_without_tone.patch"
fails = "bench"

# Version 1.3: a stale steering word, caught at the outputs by the tag bench, and faults that only waste power,
# which change no output and are caught by the count of macro accesses.
[[fault]]
patch = "tests/faults/p4_tag_without_write_clear.patch"
command = "tests/run_tag_bench.sh"
says = "failed: arm_edge"

[[fault]]
patch = "tests/faults/p7_hit_loads_matrix.patch"
command = "tests/run_tag_bench.sh"
says = "failed: group_once two_applies"

[[fault]]
patch = "tests/faults/p6_tag_never_valid.patch"
command = "checks/sram_access.sh"
says = "runs differ from the expected accesses"

[[fault]]
patch = "tests/faults/p6_compare_unequal.patch"
command = "checks/sram_access.sh"
says = "runs differ from the expected accesses"

[[fault]]
patch = "tests/faults/p6_stbc_gate_open.patch"
command = "checks/sram_access.sh"
says = "runs differ from the expected accesses"

[[fault]]
patch = "tests/faults/p6_adopt_without_read.patch"
command = "checks/sram_access.sh"
says = "runs differ from the expected accesses"

# The two defects that the edge bench was written to find, each brought back alone.
[[fault]]
patch = "tests/faults/edge_ack_reset.patch"
command = "tests/run_edge_bench.sh"
says = "failed: apply_core_reset"

[[fault]]
patch = "tests/faults/edge_strobe_slot.patch"
command = "tests/run_edge_bench.sh"
says = "failed: strobe_slot"

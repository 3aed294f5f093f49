include = ["signoff/gse_dedup.limits.toml", "signoff/gse_dedup.sources.toml"]
design = "$sources/design.json"

# The copy of the sources that make writes, whose bench holds the runs of
# the GAP_TIMEOUT limit (level/bench.patch).
[vars]
sources = "build/gse_dedup/src"

[files]
synth = "build/gse_dedup/synth.v"
def = "build/gse_dedup/6_final.def"
gds = "build/gse_dedup/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/gse_dedup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/gse_dedup_shift.sdc"]

# SHIFT-MODE PORTS
# The tester drives and strobes every port on scan_clk while the chains shift.
[[timing.port]]
name = ["rx_a_data", "rx_a_valid", "rx_a_sop", "rx_a_eop", "rx_a_empty", "rx_b_data", "rx_b_valid", "rx_b_sop", "rx_b_eop", "rx_b_empty", "eg_ready", "rst_n", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["eg_data", "eg_valid", "eg_sop", "eg_eop", "eg_empty", "eg_error", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# TARGETS
# Fragments lost after a gap skip that follows a loss on both paths (bench
# run skip_recovery).
[[goal]]
figure = "bench_skip_recovery_lost"
max = 0

# Release 2.2: fragments lost after the skip with GAP_TIMEOUT written above
# its limit (bench run skip_over_limit).
[[goal]]
figure = "bench_skip_over_limit_lost"
max = 0

# Release 2.0: the faster grade's core_clk period.
[[goal]]
figure = "period_ns"
max = 7.50

# Release 1.2: 20% below the 94.9 mW of release 1.1, at the same workload.
[[goal]]
figure = "power_mw"
max = 76.0

# POWER
# The workload run goes on past power_end_ns with the smallest-frame phases, which the power figure leaves out.
[power]
from_ns = 0
to_ns = "power_end_ns"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["unit_fifo_a.wr_gray", "unit_fifo_b.wr_gray", "unit_fifo_a.rd_gray", "unit_fifo_b.rd_gray"]
modes = ["func"]
reason = "Gray unit pointers, which step by one unit, so at most one bit changes per source clock"

[[crossing]]
scheme = "qualified"
from = ["unit_fifo_a.descriptors*", "unit_fifo_b.descriptors*"]
modes = ["func"]
reason = "a descriptor is written before the write pointer passes its unit and is read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rx_a_rst_n", "rx_b_rst_n"]
modes = ["func"]
reason = "the block reset asserts asynchronously and is released through a reset synchronizer in each domain; each path reset is a level that reaches its parser only through a two-flop synchronizer on its rx clock and the core only through its abort synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode rst_n drives every flop's reset through the synchronizer bypass, and the tester holds it steady while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first global placement"

# COVERAGE
[[coverage.exclude]]
module = "gd_crc32"
text = ["count = (bytes > 4'd8)"]
reason = "the aligner hands the CRC step at most eight bytes a word, so the clamp for byte counts 9 to 15 is never taken"

[[coverage.exclude]]
module = "gd_sb_carrier"
text = ["end else if (state_next[slot] == RESERVED) begin"]
reason = "a mark comes only from the mover that reserved the slot, and that slot stays reserved or stale until its one mark, so a mark never meets an empty or present slot"

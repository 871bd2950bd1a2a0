name = "leveret-wpp"
design = "design_wpp.json"

# BENCH
# The wavefront bench has 13 runs and the design's bench takes at most 12, so the output-limit run goes here.
# Its case is the base case unchanged. This bench counts for coverage and mutants but is not run at a release.
[[extra_bench]]
top = "leveret_tb"
files = ["tb/leveret_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=output_limit +seed=5 +variant=wpp"]

# THROUGHPUT AT ROW STARTS
# The locked figure comes from the workload run alone. The worst run is the all-skip row-start case, whose
# figure is recorded here so that a change in context save and restore shows against the run record.
[[goal]]
figure = "worst_run_cycles_per_regular_bin_x1000"
value = "bench_max_cycles_per_regular_bin_x1000"

# FROZEN OUTLINE AND PINS
# For the revision's own layout: it needs [files] of its own, and a copy of the base's final database kept
# where the base flow does not overwrite it.
# [files]
# synth = "build/leveret-wpp/1_synth.v"
# odb = "build/leveret-wpp/10_eco.odb"
# gds = "build/leveret-wpp/leveret.gds"
# [frozen]
# start = "build/wpp/base_final.odb"
# keep = ["outline", "pins"]

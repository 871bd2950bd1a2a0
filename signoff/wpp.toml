design = "design_wpp.json"

# BENCH
# The wavefront bench has 14 runs and the design's bench takes at most 12, so the output-limit and regress runs
# go here. The output-limit case is the base case unchanged. This bench counts for coverage and mutants but is
# not run at a release.
[[extra_bench]]
top = "leveret_tb"
files = ["tb/leveret_tb.sv"]
defines = ["FUNCTIONAL"]
plusargs = ["+test=output_limit +seed=5 +variant=wpp", "+test=regress +seed=14 +variant=wpp"]

# THROUGHPUT AT ROW STARTS
# The locked figure comes from the workload run alone. The worst run is the all-skip row-start case, whose
# figure is recorded here so that a change in context save and restore shows against the run record.
[[goal]]
figure = "worst_run_cycles_per_regular_bin_x1000"
value = "bench_max_cycles_per_regular_bin_x1000"

# LAYOUT
# The final drop is implemented in the base's floorplan (make wpp-final, or both revisions by make signoff).
[files]
synth = "build/leveret-wpp/1_synth.v"
odb = "build/leveret-wpp/10_eco.odb"
gds = "build/leveret-wpp/leveret.gds"

# FROZEN OUTLINE AND PINS
# The base's final database, built by the same make signoff, is the start: the drop keeps its die, core, every
# pin's shape and every pin's edge and order.
[frozen]
start = "build/leveret/10_eco.odb"
keep = ["outline", "pins", "pin_order"]

include = ["signoff/castine_inj.limits.toml", "signoff/castine_inj.common.toml"]
design = "build/stepping_b/design.json"
patience = 4

# equivalence is then the ECO's proof against stepping B's resynthesized RTL
[files]
synth = "build/flow/b/1_synth.v"
odb = "build/flow/b/6_final.odb"
gds = "build/flow/b/6_final.gds"

# the ECO against the routed base stepping
[frozen]
start = "build/flow/main/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_grant.guard_count*"]
reason = "the four bits of the retry-first guard's count are the stepping's new registers, hung on existing clock leaf nets"

# an ECO of at most 300 placed cells
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# the design's bench, with the retry unit's internal checks bound in; the design's own bench may not reach inside
[[extra_bench]]
top = "castine_inj_tb"
files = ["build/stepping_b/tb/castine_inj_tb_pkg.sv", "build/stepping_b/model/castine_inj_model_apb.sv",
         "build/stepping_b/model/castine_inj_model.sv", "build/stepping_b/sim/macros/fakeram_256x64.v",
         "build/stepping_b/sim/macros/fakeram_256x128.v", "build/stepping_b/sim/macros/fakeram7_64x28.v",
         "build/stepping_b/sim/macros/fakeram7_256x32.v", "build/stepping_b/sim/macros/fakeregfile_128x64.v",
         "build/stepping_b/sim/macros/fakeregfile_32x46.v", "build/stepping_b/tb/castine_inj_tb.sv",
         "build/stepping_b/tb/inj_retry_checks.sv"]
plusargs = ["+test=workload", "+test=one_class", "+test=latency", "+test=weights", "+test=retry", "+test=recompute",
            "+test=resets", "+test=review", "+test=credit_reset", "+test=resync_floor", "+test=drain_reset",
            "+test=guard"]

include = ["signoff/castine_inj.limits.toml", "signoff/castine_inj.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/main/1_synth.v"
odb = "build/flow/main/6_final.odb"
gds = "build/flow/main/6_final.gds"

# the design's bench, with the retry unit's internal checks bound in; the design's own bench may not reach inside
[[extra_bench]]
top = "castine_inj_tb"
files = ["tb/castine_inj_tb_pkg.sv", "model/castine_inj_model_apb.sv", "model/castine_inj_model.sv",
         "sim/macros/fakeram_256x64.v", "sim/macros/fakeram_256x128.v", "sim/macros/fakeram7_64x28.v",
         "sim/macros/fakeram7_256x32.v", "sim/macros/fakeregfile_128x64.v", "sim/macros/fakeregfile_32x46.v",
         "tb/castine_inj_tb.sv", "tb/inj_retry_checks.sv"]
plusargs = ["+test=workload", "+test=one_class", "+test=latency", "+test=weights", "+test=retry", "+test=recompute",
            "+test=resets", "+test=review", "+test=credit_reset", "+test=resync_floor", "+test=drain_reset"]

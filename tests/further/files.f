-f model/models.f
-f rtl/files.f
model/mrg_model_pkg.sv
tb/mrg_bench_if.sv
tb/mrg_bench_pkg.sv
tb/mrg_env_pkg.sv
tests/further/further_probe_if.sv
tests/further/further_pkg.sv
tests/further/further_tb.sv

-f model/models.f
-f rtl/files.f
model/mrg_model_pkg.sv
tb/mrg_bench_if.sv
tb/mrg_bench_pkg.sv
tb/mrg_env_pkg.sv
tests/replay_wait/replay_wait_probe_if.sv
tests/replay_wait/replay_wait_pkg.sv
tests/replay_wait/replay_wait_tb.sv

model/mrg_model_pkg.sv
tb/mrg_bench_if.sv
tb/mrg_bench_pkg.sv
tb/mrg_env_pkg.sv
tb/tb_moraine_mrg.sv

include = ["signoff/knifefish.limits.toml", "signoff/knifefish.common.toml"]
name = "knifefish-status"
design = "eco/design.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# the two STATUS bits of release 1.3
[[extra_bench]]
top = "knifefish_status_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "build/eco/src/tb/knifefish_status_tb.sv"]
inc = ["tb", "tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=frame_end", "+test=limit_held", "+test=limit_cleared"]

# release 1.2's base layers, changed in metal only
[frozen]
start = "build/eco/start.odb"
keep = ["placement", "base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_19_sdfrbpq_1_0"]
reason = "the spare flop that holds STATUS bit 6 is a new sink of the core_clk leaf clknet_leaf_31_core_clk_core_regs, whose clock pin was tied low in release 1.2"

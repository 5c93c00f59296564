set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(reg_clk)" {2e+08 0.5}
set "::so::activity(enable)" {1e+07 0.25}
set "::so::activity(_8_.Y)" {1e+07 0.25}
set "::so::activity(u_unit.u_gate.u_icg.CLK)" {2e+09 0.5}
set "::so::activity(u_unit.u_gate.u_icg.ENA)" {1e+07 0.25}
set "::so::activity(u_unit.u_gate.u_icg.GCLK)" {5e+08 0.125}
set "::so::activity(u_unit.u_gate.u_icg.SE)" {0 0}
set "::so::activity(u_unit.bits\[0\]\$_DFF_P_.CLK)" {5e+08 0.125}
set "::so::activity(u_unit.bits\[1\]\$_DFF_P_.CLK)" {5e+08 0.125}
foreach name [array names ::so::activity] {
    puts "$name $::so::activity($name)"
}

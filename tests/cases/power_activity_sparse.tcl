set "::so::activity(clk)" {2.35294e+08 0.5}
set "::so::activity(rst_n)" {853.146 0.999917}
set "::so::activity(cmd_valid)" {2.79593e+07 0.119741}
set "::so::activity(ld_valid)" {3412.58 0.0297611}
set "::so::activity(psum_valid)" {2.79559e+07 0.118812}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(test_mode)" {0 0}

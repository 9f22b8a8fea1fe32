include = "signoff/pcr_top_c32.toml"

# enable faults of the top's units, each caught by a check of the top bench

[[fault]]
patch = "tests/faults/top_egress_favour_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_egress_favour_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_rdata_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_rate_time_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_araddr_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_rready_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_pll_out_div_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_pll_fb_div_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_counter_carry_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_counter_carry_on.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_awaddr_off.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_axi_bvalid_off.patch"
fails = "bench"

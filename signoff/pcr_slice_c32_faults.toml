include = "signoff/pcr_slice_c32_own.toml"

# enable faults of the release register, the scrub word and the rate forwarding, each to be caught by the slice bench

[[fault]]
patch = "tests/faults/slice_release_port_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice_release_port_cycle_a.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice_scrub_rate_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice_scrub_word_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice_forward_rate_4.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/slice_forward_rate_2.patch"
fails = "bench"

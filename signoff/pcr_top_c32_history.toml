include = "signoff/pcr_top_c32.toml"

# each copy is the main line's RTL with only the logic that a fix changed put back, and the ID revision stays 0x03

# release 1.0's migration start rule
[[fault]]
name = "rated_release_1_0"
patch = "tests/history/release_1_0_start_rule.patch"
fails = "bench:run/test=rated"

# release 2.0's scrub under a one-bank fill of slice 1
[[fault]]
name = "rate_write_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=rate_write"

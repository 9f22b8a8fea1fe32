include = "signoff/pcr_slice_c32_own.toml"

# each copy is the main line's RTL with only the logic that a fix changed put back, because a whole earlier release
# has 16 slots or an older scrub, which fail today's bench first

# release 1.0's migration start rule
[[fault]]
name = "rated_release_1_0"
patch = "tests/history/release_1_0_start_rule.patch"
fails = "bench:run/test=rated"

# release 1.1's release during migration
[[fault]]
name = "starve_release_1_1"
patch = "tests/history/release_1_1_release.patch"
fails = "bench:run/test=starve"

# release 1.2's scrub; sustained is not in sign-off's run list
[[fault]]
name = "sustained_release_1_2"
patch = "tests/history/release_1_2_scrub.patch"
command = "make --no-print-directory history-slice-sustained"
says = "descriptors sent and not credited, at most 3"

# the 16-slot RTL; the combined run stops in its first phase, so each phase also runs alone
[[fault]]
name = "horizon_16_slots"
patch = "tests/history/coarse_slots_16.patch"
fails = "bench:run/test=horizon"

[[fault]]
name = "horizon_last_16_slots"
patch = "tests/history/coarse_slots_16.patch"
command = "make --no-print-directory history-slice-horizon_last"
says = "which cannot be clamped"

[[fault]]
name = "horizon_clamp_16_slots"
patch = "tests/history/coarse_slots_16.patch"
command = "make --no-print-directory history-slice-horizon_clamp"
says = "which cannot be clamped"

[[fault]]
name = "horizon_cascade_16_slots"
patch = "tests/history/coarse_slots_16.patch"
command = "make --no-print-directory history-slice-horizon_cascade"
says = "which cannot be clamped"

# release 2.0's scrub under one bank or one flow
[[fault]]
name = "throughput_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=throughput"

[[fault]]
name = "coarse_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=coarse"

[[fault]]
name = "scrub_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=scrub"

[[fault]]
name = "bypass_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "rated_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
fails = "bench:run/test=rated"

# the front-end unit bench runs through its own script
[[fault]]
name = "unit_scrub_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
command = "make --no-print-directory history-unit-scrub"
says = "expected 0000 with banks 0000 left"

[[fault]]
name = "unit_sustained_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
command = "make --no-print-directory history-unit-sustained"
says = "expected 0000 with banks 0000 left"

[[fault]]
name = "unit_hold_round_release_2_0"
patch = "tests/history/release_2_0_scrub.patch"
command = "make --no-print-directory history-unit-hold_round"
says = "expected 0000 with banks 0000 left"

# the search of design review row D11, run inside the starve entry
[[fault]]
name = "search_d11"
patch = "tests/history/release_search_d11.patch"
fails = "bench:run/test=starve"

[[fault]]
name = "check_d11_coarse"
patch = "tests/history/release_search_d11.patch"
fails = "bench:run/test=coarse"

[[fault]]
name = "check_d11_random"
patch = "tests/history/release_search_d11.patch"
fails = "bench:run/test=random,seed=1"

# the faulty releases that the release schedule check was written against
[[fault]]
name = "check_early"
patch = "tests/history/release_due_early.patch"
fails = "bench:run/test=basic"

[[fault]]
name = "check_skip"
patch = "tests/history/release_position_skip.patch"
fails = "bench:run/test=basic"

[[fault]]
name = "check_skip_start"
patch = "tests/history/release_position_skip.patch"
fails = "bench:run/test=start"

[[fault]]
name = "check_credit"
patch = "tests/history/release_no_credit.patch"
fails = "bench:run/test=basic"

[[fault]]
name = "check_hold"
patch = "tests/history/release_no_hold.patch"
fails = "bench:run/test=basic"

[[fault]]
name = "check_hold_coarse"
patch = "tests/history/release_no_hold.patch"
fails = "bench:run/test=coarse"

[[fault]]
name = "check_late"
patch = "tests/history/release_due_late.patch"
fails = "bench:run/test=basic"

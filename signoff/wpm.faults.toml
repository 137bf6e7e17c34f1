[[fault]]
patch = "tests/faults/r1_pull_without_credit.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/r2_early_response_dropped.patch"
fails = "bench:run/test=cases,cases=cases.list"

[[fault]]
patch = "tests/faults/r3_drop_sends_beat.patch"
fails = "bench:run/test=opcodes"

[[fault]]
patch = "tests/faults/r4_fast_go_and_go_err_unknown.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/r6_two_lanes_complete_one_entry.patch"
fails = "bench:run/test=cases,cases=cases.list"

[[fault]]
patch = "tests/faults/r11_beat_shown_twice.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/r12_late_snoop_on_reused_index.patch"
fails = "bench:run/test=cases,cases=cases.list"

[[fault]]
patch = "tests/faults/r13_drop_before_line_never_completes.patch"
fails = "bench:run/test=opcodes"

[[fault]]
patch = "tests/faults/r14_completion_reservation_raised.patch"
fails = "bench:run/test=stalls"

[[fault]]
patch = "tests/faults/r15_stale_pull_not_drained.patch"
fails = "bench:run/test=resets"

# only the goals judge line rate and pull latency, and fails can't name goals, so these two run the
# goals in their copy, with placement for die_area_um2, without which the goals fail
[[fault]]
patch = "tests/faults/r17_four_credits.patch"
command = "signoff run signoff/wpm.toml --only bench,placement,goals --out build/signoff/fault_goals -j 1"
says = "fail bench_line_rate:"
needs = ["build/pnr/final.def"]

[[fault]]
patch = "tests/faults/pull_latency_eight_cycles.patch"
command = "signoff run signoff/wpm.toml --only bench,placement,goals --out build/signoff/fault_goals -j 1"
says = "fail bench_pull_latency_cycles: 8 (at most 7)"
needs = ["build/pnr/final.def"]

# the bank turns check runs outside sign-off's bench, whose case list is locked
[[fault]]
patch = "tests/faults/turn_flag_frozen_in_conflict.patch"
command = "make bench-turns"
says = "one side went two cycles in a row without a transfer"

# layout faults, on a damaged copy of the built design
[[fault]]
patch = "tests/faults/bumps_west_half.patch"
fails = "ir"

[[fault]]
name = "signal_wire_on_m8"
build = "python3 tests/faults/wire_on_m8.py build/pnr/final.def"
fails = "routing"

[[fault]]
name = "spare_input_untied"
build = "python3 tests/faults/spare_input_untied.py build/pnr/final.def"
fails = "structure"

[[fault]]
name = "scan_chain_broken"
build = "python3 tb/gates/break_netlist.py build/dft/final.v build/dft/final.v --skip-register 5 --chains build/dft/final/chains.json"
command = "make scan-shift-final"
says = "SCAN FAIL: 1 of 16 chains"
needs = ["build/dft/final.v"]

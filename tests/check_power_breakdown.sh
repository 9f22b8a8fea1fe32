#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# a small level: a clock buffer, a flop with an enable mux, a flop without, a memory, and sign-off's run of it
$python - "$out/good" <<'EOF' || { echo "FAIL  the good case could not be made"; exit 1; }
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
session, run = root / "session", root / "run"
(session).mkdir(parents=True)
(run / "power").mkdir(parents=True)

cells = {
    "clkbuf_0_clk": "BUFx4_ASAP7_75t_R",
    "u_release/count[0]$_DFFE_PP_": "SDFHx1_ASAP7_75t_R",
    "u_release/count[1]$_DFF_P_": "SDFHx1_ASAP7_75t_R",
    "_100_": "AO22x1_ASAP7_75t_R",
    "_101_": "INVx1_ASAP7_75t_R",
    "_102_": "INVx1_ASAP7_75t_R",
    "hold1": "BUFx2_ASAP7_75t_R",
    "u_desc_store/u_macro": "fakeram_256x64",
    "FILLER_0_1": "FILLER_ASAP7_75t_R",
}
power = {
    "clkbuf_0_clk": (2e-6, 3e-6, 1e-9),
    "u_release/count[0]$_DFFE_PP_": (1.2e-6, 1e-7, 2e-10),
    "u_release/count[1]$_DFF_P_": (1.1e-6, 2e-7, 2e-10),
    "_100_": (1e-7, 2e-7, 1e-10),
    "_101_": (5e-8, 1e-7, 1e-10),
    "_102_": (5e-8, 1e-7, 1e-10),
    "hold1": (4e-8, 5e-8, 1e-10),
    "u_desc_store/u_macro": (2.42e-3, 1e-5, 1.29e-4),
    "FILLER_0_1": (0.0, 0.0, 0.0),
}
table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
for name, cell in cells.items():
    values = power[name]
    table.append("\t".join([name, cell, *map(repr, values), repr(sum(values))]))
(session / "instances.tsv").write_text("\n".join(table) + "\n")
(run / "power" / "instances.tsv").write_text("\n".join(table) + "\n")

still = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
for name, internal in (("u_release/count[0]$_DFFE_PP_", 1.0e-6), ("u_release/count[1]$_DFF_P_", 1.0e-6),
                       ("u_desc_store/u_macro", 2.419e-3)):
    still.append("\t".join([name, cells[name], repr(internal), "0.0", "2e-10", repr(internal + 2e-10)]))
(session / "instances_still.tsv").write_text("\n".join(still) + "\n")

clock, half = "1.8e+09", "0.5"
pins = [
    ("clkbuf_0_clk", "A", "input", "clk", clock, half), ("clkbuf_0_clk", "Y", "output", "clknet", clock, half),
    ("u_release/count[0]$_DFFE_PP_", "CLK", "input", "clknet", clock, half),
    ("u_release/count[0]$_DFFE_PP_", "D", "input", "d0", "1e+07", half),
    ("u_release/count[0]$_DFFE_PP_", "SE", "input", "scan_en", "0", "0"),
    ("u_release/count[0]$_DFFE_PP_", "SI", "input", "scan_in", "0", "0"),
    ("u_release/count[0]$_DFFE_PP_", "QN", "output", "q0n", "1e+07", half),
    ("u_release/count[1]$_DFF_P_", "CLK", "input", "clknet", clock, half),
    ("u_release/count[1]$_DFF_P_", "D", "input", "d1", "2e+07", half),
    ("u_release/count[1]$_DFF_P_", "SE", "input", "scan_en", "0", "0"),
    ("u_release/count[1]$_DFF_P_", "SI", "input", "q0n", "1e+07", half),
    ("u_release/count[1]$_DFF_P_", "QN", "output", "count_out", "2e+07", half),
    ("_101_", "A", "input", "q0n", "1e+07", half), ("_101_", "Y", "output", "q0", "1e+07", half),
    ("_102_", "A", "input", "en", "2e+08", "0.1"), ("_102_", "Y", "output", "en_n", "2e+08", "0.9"),
    ("_100_", "A1", "input", "en", "2e+08", "0.1"), ("_100_", "A2", "input", "din", "1e+08", half),
    ("_100_", "B1", "input", "q0", "1e+07", half), ("_100_", "B2", "input", "en_n", "2e+08", "0.9"),
    ("_100_", "Y", "output", "d0_mux", "1e+07", half),
    ("hold1", "A", "input", "d0_mux", "1e+07", half), ("hold1", "Y", "output", "d0", "1e+07", half),
    ("u_desc_store/u_macro", "clk", "input", "clknet", clock, half),
    ("u_desc_store/u_macro", "ce_in", "input", "en", "2e+08", "0.1"),
    ("u_desc_store/u_macro", "addr_in[0]", "input", "q0", "1e+07", half),
    ("u_desc_store/u_macro", "rd_out[0]", "output", "d1", "2e+07", half),
]
rows = ["instance\tcell\tpin\tdirection\tnet\tdensity\tduty\torigin"]
rows += ["\t".join([i, cells[i], p, d, n, a, u, "user"]) for i, p, d, n, a, u in pins]
(session / "pins.tsv").write_text("\n".join(rows) + "\n")
ports = ["port\tdirection\tnet\tdensity\tduty", f"clk\tinput\tclk\t{clock}\t{half}", "en\tinput\ten\t2e+08\t0.1",
         "din\tinput\tdin\t1e+08\t0.5", "scan_en\tinput\tscan_en\t0\t0", "scan_in\tinput\tscan_in\t0\t0",
         "count_out\toutput\tcount_out\t2e+07\t0.5"]
(session / "ports.tsv").write_text("\n".join(ports) + "\n")
(session / "registers.txt").write_text("u_release/count[0]$_DFFE_PP_\nu_release/count[1]$_DFF_P_\nu_desc_store/u_macro\n")

(run / "power" / "mode.sdc").write_text("create_clock -name clk_core -period 1.111 [get_ports {clk}]\n")
(run / "power" / "clocks.log").write_text("GROUP clock clkbuf_0_clk\nGROUP sequential u_release/count[0]$_DFFE_PP_\n")
total = {name: sum(values) * 1e3 for name, values in power.items()}
figures = {
    "clock_power_mw": total["clkbuf_0_clk"],
    "sequential_power_mw": total["u_release/count[0]$_DFFE_PP_"] + total["u_release/count[1]$_DFF_P_"],
    "combinational_power_mw": total["_100_"] + total["_101_"] + total["_102_"] + total["hold1"],
    "macro_power_mw": total["u_desc_store/u_macro"] + 2.5,
    "internal_power_mw": sum(v[0] for v in power.values()) * 1e3,
    "switching_power_mw": sum(v[1] for v in power.values()) * 1e3,
    "leakage_power_mw": sum(v[2] for v in power.values()) * 1e3,
}
figures["power_mw"] = sum(figures[k] for k in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                               "macro_power_mw"))
(run / "report.json").write_text(json.dumps({"figures": figures}))
(root / "limits.toml").write_text("[power]\nmacro_mw.fakeram_256x64 = 2.5\n")
(root / "synth.v").write_text("""module pcr_slice (clk);
  DFFHQNx1_ASAP7_75t_R \\\\u_release/count[0]$_DFFE_PP_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_R \\\\u_release/count[1]$_DFF_P_  (.CLK(clk));
  AO22x1_ASAP7_75t_R _100_ (.Y(d0));
  INVx1_ASAP7_75t_R _101_ (.Y(q0));
  INVx1_ASAP7_75t_R _102_ (.Y(en_n));
  fakeram_256x64 \\\\u_desc_store/u_macro  (.clk(clk));
endmodule
""")
EOF

run() {
    $python scripts/power_breakdown.py pcr_slice --session "$1/session" --signoff "$1/run" --limits "$1/limits.toml" \
        --synth "$1/synth.v" --out "$1/tables"
}

bad() {
    rm -rf "$out/$1"
    cp -r "$out/good" "$out/$1"
}

failed=0
if run "$out/good" > "$out/good.log" 2>&1; then
    echo "pass  good case"
else
    echo "FAIL  good case"
    tail -5 "$out/good.log"
    failed=1
fi

bad missing
sed -i '/^_101_/d' "$out/missing/session/instances.tsv"
bad figure
sed -i 's/"power_mw": \([0-9.e+-]*\)/"power_mw": 9.9/' "$out/figure/run/report.json"
bad activity
sed -i '0,/\tuser$/s//\tdefault/' "$out/activity/session/pins.tsv"
bad clock
echo "GROUP clock _102_" >> "$out/clock/run/power/clocks.log"
bad still
sed -i '/count\[1\]/d' "$out/still/session/instances_still.tsv"

for case in "missing:instance sets differ" "figure:more than 2%" "activity:no activity from the workload" \
    "clock:clock network differs" "still:no row in instances_still.tsv"; do
    name=${case%%:*}
    expected=${case#*:}
    if run "$out/$name" > "$out/$name.log" 2>&1; then
        echo "FAIL  $name case passed"
        failed=1
    elif grep -q "^FAIL .*$expected" "$out/$name.log"; then
        echo "pass  $name case fails: $(grep '^FAIL' "$out/$name.log" | head -1)"
    else
        echo "FAIL  $name case failed otherwise"
        tail -3 "$out/$name.log"
        failed=1
    fi
done
exit $failed

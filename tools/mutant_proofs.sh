#!/usr/bin/env bash
# Sequential equivalence of each listed mutant with the RTL, from reset.
# Both sides are lowered by Yosys to its gate cells, since the checker takes
# RTL only as the golden side. The checker refuses links and inputs in its
# working folder, so each case runs in a real folder with its inputs one below.
set -uo pipefail
project=$(pwd)
cases=tests/cases/mutants/proofs.txt
work=$(realpath -m "${MUTANT_PROOF_DIR:-build/mutant-proofs}")
wall=${MUTANT_PROOF_WALL_S:-300}
threads=${THREADS:-6}
only=" ${MUTANTS:-} "
lib=$(tclsh <(echo 'source flow/config.tcl; puts [lindex $corner_libs(slow) 0]'))
rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"]))')
mkdir -p "$work"

# Scope with its reset source
# The scope's ports become the ports of proof_top. Inputs named in link come from
# the chip's own clock_reset in functional mode instead, whose rst_n and
# soft_reset stay free, so a reset reaches the scope as it does in the chip.
write_wrapper() {
    python3 - "$@" <<'PY'
import json, sys
ports_json, key, top, links, params, out = sys.argv[1:7]
module = json.load(open(ports_json))["modules"][key]
link = dict(item.split(":") for item in links.split(",") if item)
param = [item.split(":") for item in params.split(",") if item]
lines = ["module proof_top ("]
decls = []
for name, port in module["ports"].items():
    if name in link:
        continue
    width = len(port["bits"])
    range_text = "[%d:0] " % (width - 1) if width > 1 else ""
    decls.append("  %s logic %s%s" % (port["direction"], range_text, name))
if link:
    for extra in ("rst_n", "soft_reset"):
        if extra not in module["ports"] or extra in link:
            decls.append("  input logic " + extra)
lines.append(",\n".join(decls))
lines.append(");")
if link:
    outputs = ["rst_n_core", "dp_rst_n", "phase", "i_capture", "q_capture", "frame_tick", "rctl_fall",
               "spi_clk", "rf_clk_o", "rf_iq_o", "rctl_clk_o", "rctl_data_o", "rctl_le_o", "host_irq_o",
               "bist_done_o", "spi_miso_o"]
    lines.append("")
    lines.append("  logic [3:0] reset_phase;")
    lines.append("  logic %s;" % ", ".join("reset_" + name for name in outputs if name != "phase"))
    lines.append("")
    lines.append("  clock_reset u_reset (")
    lines.append("    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .spi_sck (1'b0),")
    lines.append("    .soft_reset (soft_reset), .rctl_data_func (1'b0), .rctl_le_func (1'b0),")
    lines.append("    .host_irq_func (1'b0), .bist_done_func (1'b0), .bist_fail (1'b0), .spi_miso_func (1'b0),")
    lines.append(",\n".join("    .%s (reset_%s)" % (name, name) for name in outputs))
    lines.append("  );")
    link = {port: "reset_" + source for port, source in link.items()}
param_text = " #(%s)" % ", ".join(".%s(%s)" % (name, value) for name, value in param) if param else ""
connections = ["    .%s (%s)" % (name, link.get(name, name)) for name in module["ports"]]
lines.append("\n  %s%s u_scope (\n%s\n  );\n" % (top, param_text, ",\n".join(connections)))
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
PY
}

# Yosys gate cells, clock gates and pads left as kit cells
lower() {
    local side=$1 dir=$2
    local files=()
    for file in $rtl_files; do files+=("$dir/$side/$file"); done
    {
        echo "read_liberty -lib $lib"
        [ -n "$model" ] && echo "read_verilog -sv $project/$model"
        # A cut module needs the hierarchy kept, and becomes a box before flatten.
        # read_slang names each kept instance's module NAME$PATH.
        echo "read_slang --top proof_top --ignore-assertions --ignore-timing ${cut:+--keep-hierarchy} -I $dir/$side/rtl ${files[*]} $dir/wrapper.sv"
        echo "hierarchy -top proof_top"
        for box in ${cut//,/ }; do
            echo "blackbox $box\$*"
        done
        echo "proc"
        echo "flatten"
        for box in ${cut//,/ }; do
            echo "expose -evert proof_top/t:$box\$*"
        done
        echo "expose -evert proof_top/t:sram_access"
        echo "opt_dff -nodffe -nosdff"
        echo "opt_expr -mux_undef -mux_bool"
        echo "opt_clean"
        echo "techmap"
        echo "setundef -zero"
        echo "opt_clean"
        echo "check -assert"
        echo "write_verilog -noattr -noexpr $dir/in/$side.v"
    } > "$dir/$side.ys"
    yosys -q -l "$dir/$side.yosys.log" "$dir/$side.ys" > /dev/null 2>&1
}

failures=0
while read -r number top options; do
    case "$number" in ''|'#'*) continue ;; esac
    if [ "$only" != "  " ] && [[ "$only" != *" $number "* ]]; then continue; fi
    link=""; param=""; constants=""; cut=""; model=""; expect="equivalent"
    for option in $options; do
        case "$option" in
            link=*) link=${option#link=} ;;
            param=*) param=${option#param=} ;;
            const=*) constants=${option#const=} ;;
            cut=*) cut=${option#cut=} ;;
            model=*) model=${option#model=} ;;
            expect=*) expect=${option#expect=} ;;
        esac
    done
    dir=$work/$number.$top
    rm -rf "$dir"
    mkdir -p "$dir/in" "$dir/golden" "$dir/mutant"
    cp -r rtl "$dir/golden/"
    cp -r rtl "$dir/mutant/"
    if ! patch -s -d "$dir/mutant" -p1 < "tests/cases/mutants/$number.patch"; then
        echo "mutant $number: $top: the patch does not apply, FAIL"
        failures=$((failures + 1)); continue
    fi
    if cmp -s <(cat "$dir"/golden/rtl/*) <(cat "$dir"/mutant/rtl/*); then
        echo "mutant $number: $top: the patch changes nothing, FAIL"
        failures=$((failures + 1)); continue
    fi

    # Wrapper from the scope's own ports
    params_flags=()
    for item in ${param//,/ }; do params_flags+=(-G "${item%%:*}=${item#*:}"); done
    files=()
    for file in $rtl_files; do files+=("$dir/golden/$file"); done
    yosys -q -p "read_liberty -lib $lib; ${model:+read_verilog -sv $project/$model;} read_slang --top $top ${params_flags[*]} --ignore-assertions --ignore-timing ${files[*]}; hierarchy -top $top; write_json $dir/ports.json" \
        > "$dir/ports.log" 2>&1 || { echo "mutant $number: $top: ports not read, FAIL"; failures=$((failures + 1)); continue; }
    top_json=$(python3 -c "import json,sys; m=json.load(open('$dir/ports.json'))['modules']; print([n for n in m if m[n].get('attributes',{}).get('top')][0])")
    write_wrapper "$dir/ports.json" "$top_json" "$top" "$link" "$param" "$dir/wrapper.sv"

    if ! lower golden "$dir" || ! lower mutant "$dir"; then
        echo "mutant $number: $top: lowering failed (see $dir), FAIL"
        failures=$((failures + 1)); continue
    fi

    if cmp -s "$dir/in/golden.v" "$dir/in/mutant.v"; then
        echo "mutant $number: $top: the mutation lies outside the scope, FAIL"
        failures=$((failures + 1)); continue
    fi

    # Job
    {
        echo "input_paths: ['in/golden.v', 'in/mutant.v']"
        echo "verilog_design1_top: 'proof_top'"
        echo "verilog_design2_top: 'proof_top'"
        echo "liberty_files: ['$lib']"
        echo "coarse_cells: false"
        echo "fine_cells: both"
        echo "mode: reset"
        echo "clock: ['clk']"
        echo "reset: {rst_n: 0}"
        echo "reset_cycles: 3"
        echo "clock_gates: as_enables"
        echo "race: hold"
        [ -n "$constants" ] && echo "constants: {$(echo "$constants" | sed 's/:/: /g; s/,/, /g')}"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "trace_vcd: 'difference.vcd'"
        echo "threads: $threads"
        echo "budget_wall_s: $wall"
    } > "$dir/job.yaml"

    start=$(date +%s.%N)
    status=0
    (cd "$dir" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    why=$(python3 -c "import json; r=json.load(open('$dir/report.json')); print(r.get('why',''))" 2>/dev/null)
    case $status in
        0) verdict=equivalent ;;
        1) verdict=different ;;
        2) verdict=undecided ;;
        *) verdict=refused ;;
    esac
    if [ "$verdict" = "$expect" ] && [ "$verdict" = equivalent ]; then
        result="proved"
    elif [ "$verdict" = "$expect" ]; then
        result="refuted as expected"
    else
        result="FAIL"
        failures=$((failures + 1))
    fi
    printf 'mutant %s: %s: %s in %.0f s, %s%s\n' "$number" "$top" "$verdict" "$seconds" "$result" "${why:+ ($why)}"
done < "$cases"

[ "$failures" -eq 0 ]

#!/bin/sh
# Gather latency of sce against the specification's limit of six clock edges
set -eu

limit=6
simulator=verilator
while [ $# -gt 0 ]; do
    case "$1" in
        --limit) limit="$2"; shift 2 ;;
        --simulator) simulator="$2"; shift 2 ;;
        *) echo "usage: $0 [--limit EDGES] [--simulator verilator|icarus]" >&2; exit 2 ;;
    esac
done

cd "$(dirname "$0")/.."
build=build/tb/gather
models=build/tb/models
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
mkdir -p "$build" "$models"

# Macro models write without ORing the old word, as sign-off corrects them. Their specify blocks hold
# only timing checks, which Icarus cannot parse.
for macro in fakeram_256x64 fakeram7_2048x39; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
        "$kit/$macro.v" > "$models/$macro.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$models/$macro.v"
done

# Clock gate cells as the LVT flavour; the delayed_ nets are only driven by timing checks, so the ports stand in
python3 - "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$models/icg_lvt.v" <<'EOF'
import re
import sys
source = open(sys.argv[1]).read()
latch = re.search(r"`ifdef _udp_def_altos_latch_.*?`endif", source, re.S).group(0)
cells = re.findall(r"`timescale[^\n]*\n`celldefine\nmodule ICG.*?endmodule\n`endcelldefine", source, re.S)
text = "\n".join([latch] + cells).replace("_ASAP7_75t_R", "_ASAP7_75t_L")
text = text.replace("\twire delayed_ENA, delayed_SE, delayed_CLK;\n", "")
text = re.sub(r"delayed_(ENA|SE|CLK)\b", r"\1", text)
text = re.sub(r"\n\s*specify.*?endspecify", "", text, flags=re.S)
open(sys.argv[2], "w").write(text + "\n")
EOF

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources="$models/fakeram_256x64.v $models/fakeram7_2048x39.v $models/icg_lvt.v $files tb/gather_latency_tb.sv"

case "$simulator" in
    verilator)
        verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
            --top-module gather_latency_tb -Mdir "$build/obj" $sources > "$build/build.log" 2>&1 \
            || { tail -20 "$build/build.log"; echo "gather latency bench does not build" >&2; exit 1; }
        "$build/obj/Vgather_latency_tb" > "$build/run.log" 2>&1 || true
        ;;
    icarus)
        iverilog -g2012 -o "$build/gather.vvp" -s gather_latency_tb $sources > "$build/build.log" 2>&1 \
            || { tail -20 "$build/build.log"; echo "gather latency bench does not build" >&2; exit 1; }
        vvp -n "$build/gather.vvp" > "$build/run.log" 2>&1 || true
        ;;
    *)
        echo "unknown simulator $simulator" >&2
        exit 2
        ;;
esac

edges=$(sed -n 's/^gather_latency_cycles \([0-9][0-9]*\)$/\1/p' "$build/run.log")
if [ -z "$edges" ]; then
    cat "$build/run.log"
    echo "gather latency not measured" >&2
    exit 1
fi
echo "gather_latency_cycles $edges"
if [ "$edges" -gt "$limit" ]; then
    echo "gather latency $edges edges is above the limit of $limit" >&2
    exit 1
fi

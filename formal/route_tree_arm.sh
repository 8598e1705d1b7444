#!/bin/sh
# Is the branch of the broadcast tree for rows other than row 3 reachable from one router input?
# Proves, for input PORT (0 N, 1 E, 2 S, 3 W), that pe_router_route gives the same route with
# that branch replaced by an empty tree. Prints "unreachable" and exits 0 on a proof, prints
# "reachable" and exits 1 where the SAT search finds a difference, and exits 2 otherwise.
port=${1:?port}
work=${2:?work folder}
mkdir -p "$work"
python3 - rtl/pe_router_route.sv "$work" <<'PY'
import sys
text = open(sys.argv[1]).read()
branch = """      end else if (coord_y < 3'd3) begin
        tree[S] = (coord_y != 3'd0);
      end else begin
        tree[N] = (coord_y != 3'd7);
      end"""
if text.count(branch) != 1:
    sys.exit("the tree's branch for other rows is not in rtl/pe_router_route.sv as expected")
open(sys.argv[2] + "/gold.sv", "w").write(text.replace("module pe_router_route", "module route_gold"))
open(sys.argv[2] + "/emptied.sv", "w").write(text.replace("module pe_router_route", "module route_emptied")
    .replace(branch, """      end else begin
        tree = '0;
      end"""))
PY
[ $? -eq 0 ] || exit 2
cat > "$work/proof.ys" <<YS
read_verilog -sv $work/gold.sv $work/emptied.sv
chparam -set PORT $port route_gold route_emptied
proc; opt_clean
miter -equiv -flatten -make_outputs route_gold route_emptied miter
hierarchy -top miter
sat -verify -prove trigger 0 -show-inputs miter
YS
yosys -q -l "$work/proof_$port.log" "$work/proof.ys" > /dev/null 2>&1
if grep -q "no model found: SUCCESS" "$work/proof_$port.log"; then echo "port $port: unreachable"; exit 0; fi
if grep -q "model found: FAIL" "$work/proof_$port.log"; then echo "port $port: reachable"; exit 1; fi
echo "port $port: no answer, see $work/proof_$port.log"; exit 2

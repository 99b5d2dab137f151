#!/usr/bin/env bash
# Targets that the sign-off command does not measure
# usage: targets.sh [wide_channel]
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/common.sh

variant=${1:-}
export CHECKS_NAME=targets
export CHECKS_OUT=${CHECKS_OUT:-build/checks/targets}
export CHECKS_FIGURES=$CHECKS_OUT/figures.txt
threads=${CHECKS_THREADS:-2}
extract=${CHECKS_EXTRACT:-build/checks/extract}
flat=${CHECKS_FLAT:-build/checks/flat}
partition_odb=${CHECKS_PARTITION_ODB:-build/nse_partition/final.odb}
top_odb=${CHECKS_TOP_ODB:-build/nse_top/final.odb}
mkdir -p "$CHECKS_OUT"
rm -f "$CHECKS_FIGURES"
touch "$CHECKS_FIGURES"

# Move u_part_x1 3 um east in a copy of the top, which widens the channel to its west beyond 12 um.
if [ "$variant" = wide_channel ]; then
  cat > "$CHECKS_OUT/widen.tcl" <<TCL
read_db $top_odb
set inst [[ord::get_db_block] findInst u_part_x1]
lassign [\$inst getLocation] x y
\$inst setPlacementStatus PLACED
\$inst setLocation [expr {\$x + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] \$y
\$inst setPlacementStatus FIRM
write_db $CHECKS_OUT/widened.odb
TCL
  progress "moving u_part_x1 3 um east in a copy of $top_odb"
  openroad -no_init -no_splash -exit "$CHECKS_OUT/widen.tcl" > "$CHECKS_OUT/widen.log" 2>&1 || { tail -n 5 "$CHECKS_OUT/widen.log"; exit 0; }
  top_odb=$CHECKS_OUT/widened.odb
fi

# run the targets of one level in its own session
level() {
  local level=$1
  local start=$SECONDS
  env TARGETS_LEVEL="$level" "${@:2}" \
    openroad -no_init -no_splash -exit -threads "$threads" checks/targets.tcl > "$CHECKS_OUT/$level.log" 2>&1
  local status=$?
  grep "^targets: " "$CHECKS_OUT/$level.log"
  progress "$level took $((SECONDS - start)) s, exit $status"
  [ "$status" -eq 0 ] || tail -n 5 "$CHECKS_OUT/$level.log"
}

extract_level nse_partition "$partition_odb"
level partition TARGETS_ODB="$partition_odb" TARGETS_SYNTH=build/nse_partition/synth.odb \
  TARGETS_SDC=constraints/nse_partition.func.sdc TARGETS_SPEF="$extract/nse_partition.spef" \
  TARGETS_POWER=signoff/nse_partition.toml

if [ "$variant" != wide_channel ]; then
  extract_level nse_top "$top_odb"
fi
level top TARGETS_ODB="$top_odb" TARGETS_SDC=constraints/nse_top.func.sdc TARGETS_SPEF="$extract/nse_top.spef" \
  TARGETS_PARTITION_LIB=views/partition/nse_partition_TT.lib TARGETS_POWER=signoff/nse_top.toml

# look up one figure of the level sessions
figure() {
  awk -v key="$1" '$1 == key { value = $2 } END { if (value != "") print value }' "$CHECKS_FIGURES"
}

# SLVT share over eight partitions and the top
partition_cells=$(figure partition_cells)
partition_slvt=$(figure partition_slvt)
top_cells=$(figure top_cells)
top_slvt=$(figure top_slvt)
if [ -n "$partition_cells" ] && [ -n "$top_cells" ]; then
  read -r status text < <(awk -v pc="$partition_cells" -v ps="$partition_slvt" -v tc="$top_cells" -v ts="$top_slvt" 'BEGIN {
    cells = 8 * pc + tc; slvt = 8 * ps + ts; share = 100 * slvt / cells
    printf "%s %d of %d cells SLVT over eight partitions and the top, %.1f%%, plan at most 35%%\n", share <= 35 ? "PASS" : "MISS", slvt, cells, share }')
  item "$status" targets_slvt_share "$text"
else
  item MISS targets_slvt_share "cell counts missing: partition '${partition_cells}', top '${top_cells}'"
fi

# The drops of a partition and the top add up on each rail.
for net in VDD VSS; do
  partition=$(figure "ir_partition_$net")
  top=$(figure "ir_top_$net")
  partition_liberty=$(figure "ir_partition_${net}_liberty")
  top_liberty=$(figure "ir_top_${net}_liberty")
  if [ -n "$partition" ] && [ -n "$top" ]; then
    read -r status text < <(awk -v p="$partition" -v t="$top" -v pl="$partition_liberty" -v tl="$top_liberty" 'BEGIN {
      printf "%s %.3f%% (partition %.3f%% and top %.3f%%) at 2 mW a macro, limit 2%%; %.3f%% at the Liberty figure\n",
        p + t <= 2 ? "PASS" : "MISS", p + t, p, t, pl + tl }')
    item "$status" "targets_ir_total_$net" "$text"
  else
    item MISS "targets_ir_total_$net" "drop missing: partition '${partition}', top '${top}'"
  fi
done

# skew at the partition ports and insertion delay
for corner in ss ff; do
  file=$flat/clock_$corner.txt
  if [ ! -s "$file" ] || [ "$file" -ot "$extract/nse_top.spef" ]; then
    item MISS "targets_port_skew_$corner" "no clock arrivals in $file newer than the top SPEF, so check-flat-timing must run first"
    [ "$corner" = ss ] && item MISS targets_insertion_ss "no insertion figure, so check-flat-timing must run first"
    continue
  fi
  read -r status text < <(awk '
    $1 == "port" {
      split($4, outside, ","); split($5, inside, ",")
      worst = 0
      for (o in outside) for (i in inside) { d = inside[i] - outside[o]; if (d < 0) d = -d; if (d > worst) worst = d }
      domain = ($3 ~ /ring_clk/) ? "ring" : "core"
      ports[domain]++
      if (worst > skew[domain]) { skew[domain] = worst; where[domain] = $2 }
      if (domain == "core" && $2 !~ /rst$/ && worst > data) { data = worst; data_where = $2 }
    }
    $1 == "unregistered" { loose++ }
    END {
      printf "%s clk ports: worst %.1f ps at %s over %d port bits (%.1f ps at %s without the resets), limit 30 ps; ring_clk ports: worst %.1f ps at %s over %d; %d port bits without a register on one side\n",
        (ports["core"] > 0 && skew["core"] <= 30) ? "PASS" : "MISS", skew["core"], where["core"], ports["core"], data, data_where,
        skew["ring"], where["ring"], ports["ring"], loose
    }' "$file")
  item "$status" "targets_port_skew_$corner" "$text"
  if [ "$corner" = ss ]; then
    read -r status text < <(awk '
      $1 == "insertion" { found = 1
        printf "%s mean insertion %.1f ps over %d clk registers (%.1f to %.1f), plan about 250 ps, held to 225 to 275\n",
          ($2 >= 225 && $2 <= 275) ? "PASS" : "MISS", $2, $5, $3, $4 }
      END { if (!found) print "MISS no clk register in the partition session" }' "$flat/insertion_ss.txt" 2>/dev/null \
      || echo "MISS no insertion figure in $flat/insertion_ss.txt")
    item "$status" targets_insertion_ss "$text"
  fi
done
exit 0

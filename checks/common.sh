# Shared helpers of the own checks

# record one item in the results file and print it
item() {
  local status=$1 key=$2
  shift 2
  printf '%s %s %s\n' "$status" "$key" "$*" >> "$CHECKS_RESULTS"
  printf '%s: %-4s %s  %s\n' "$CHECKS_NAME" "$status" "$key" "$*"
}

# say what runs now
progress() {
  printf '%s: %s\n' "$CHECKS_NAME" "$*"
}

# Write a level's netlist and SPEF into build/checks/extract, again whenever its database is newer.
extract_level() {
  local name=$1 odb=$2
  local folder=${CHECKS_EXTRACT:-build/checks/extract}
  mkdir -p "$folder"
  if [ ! -f "$odb" ]; then
    progress "no database $odb"
    return 1
  fi
  if [ -s "$folder/$name.spef" ] && [ "$folder/$name.spef" -nt "$odb" ] && [ -s "$folder/$name.v" ]; then
    progress "$folder/$name.spef is newer than $odb"
    return 0
  fi
  progress "extracting $odb"
  rm -f "$folder/$name.spef" "$folder/$name.v"
  if ! EXTRACT_ODB=$odb EXTRACT_NETLIST=$folder/$name.v EXTRACT_SPEF=$folder/$name.spef.tmp \
      openroad -no_init -no_splash -exit -threads "${CHECKS_THREADS:-2}" checks/extract.tcl > "$folder/$name.log" 2>&1; then
    tail -n 5 "$folder/$name.log"
    rm -f "$folder/$name.v"
    return 1
  fi
  mv "$folder/$name.spef.tmp" "$folder/$name.spef"
}

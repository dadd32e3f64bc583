# Shared steps of the gate-level simulations, sourced by their scripts
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT_VERILOG=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

# The kit's models are RVT only, so the LVT and SLVT twins are made by renaming.
kit_library() {
  library=$1/asap7_cells.v
  mkdir -p "$1"
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [ -f "$KIT_VERILOG/asap7sc7p5t_$file.v" ] || fail "no cell models in $KIT_VERILOG"
  done
  for flavor in R L SL; do
    for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$KIT_VERILOG/asap7sc7p5t_$file.v"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$KIT_VERILOG/empty.v"
  done > "$library"
}

# Verilator reads no primitive tables, so the kit's tables are dropped and our
# own models of the sequential cells take their place.
verilator_library() {
  library=$1/asap7_cells_2state.v
  mkdir -p "$1"
  for flavor in R L SL; do
    for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$KIT_VERILOG/asap7sc7p5t_$file.v"
    done | awk '/^`ifdef _udp_def_/ { table = 1 } !table { print } table && /^`endif/ { table = 0 }'
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" checks/sim/cells/asap7_seq.v "$KIT_VERILOG/empty.v"
  done > "$library"
}

# A placed or routed database is written out as a netlist first.
netlist_verilog() {
  source=$1
  output=$2
  [ -f "$source" ] || fail "no netlist $source"
  case $source in
    *.odb)
      printf 'read_db %s\nwrite_verilog %s\n' "$source" "$output" > "$output.tcl"
      openroad -exit -no_splash -no_init -threads 4 "$output.tcl" > "$output.log" 2>&1 || fail "openroad could not write $source"
      [ -s "$output" ] || fail "openroad wrote no netlist from $source"
      ;;
    *)
      cp "$source" "$output"
      ;;
  esac
}

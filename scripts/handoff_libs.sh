# Liberty files of a level at one corner

# Print the libraries that a level reads at a corner: the kit's cells and
# SRAMs, and for the top the lane's view from the given folder
corner_libs() {
  local level=$1 corner=$2 lane_views=$3 lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib cells sram
  case $corner in
    slow) cells=slow_1p08V_125C sram=slow_1p08V_125C ;;
    typ) cells=typ_1p20V_25C sram=typ_1p20V_25C ;;
    fast) cells=fast_1p32V_m40C sram=fast_1p32V_m55C ;;
    *) echo "corner_libs: unknown corner $corner" >&2; return 1 ;;
  esac
  echo -n "$lib/sg13g2_stdcell_$cells.lib $lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram.lib"
  echo -n " $lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram.lib"
  if [ "$level" = mci_top ]; then
    echo -n " $lane_views/mci_lane_$corner.lib"
  fi
  echo
}

# Name the extraction corner of a short corner name
corner_pvt() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
    *) echo "corner_pvt: unknown corner $1" >&2; return 1 ;;
  esac
}

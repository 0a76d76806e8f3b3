#!/bin/bash
# Clock-tree experiments of run 23 on the placed base database: the tree stage alone, with the
# experiment's tree script in place of flow/cts_setup.tcl, then the late arrivals at ss.
# Usage: tools/tree_experiment.sh NAME WORK_FOLDER   (run from the repository root after make place)
set -euo pipefail
name=$1
work=$2
export NODE_CELL=sky130_fd_sc_hd__clkbuf_16 NODE_PIN_CAP=8 MATCH_CELL=sky130_fd_sc_hd__clkdlybuf4s18_2 \
    SLEW_LIMIT=0.21 ROOT=1 STOP_LEVEL=0 TAP_SHARE=0.6 PAD_MIN=0.15 SPLIT_MARGIN=0.05
script=flow/experiments/tree_trunk.tcl
case $name in
    builder-copies) script=flow/experiments/tree_leaf_copies.tcl; export LEAF_SIZE=20 TREE_ARGS="-sink_clustering_enable -max_skew 0.2" ;;
    builder-copies-root) script=flow/experiments/tree_leaf_copies.tcl; export LEAF_SIZE=20 TREE_ARGS="-sink_clustering_enable -clk_nets clk" ;;
    trunk-20) export LEAF_SIZE=20 LEAF_SPAN=150 LEAF_LOAD=1e9 TAP_SIZE=90 DRIVER_LOAD=250 TAP_LOAD=250 BALANCE=0 TREE_ARGS=-keep_tree ;;
    trunk) export LEAF_SIZE=12 LEAF_SPAN=80 LEAF_LOAD=35 TAP_SIZE=140 DRIVER_LOAD=250 TAP_LOAD=120 BALANCE=0 TREE_ARGS=-keep_tree ;;
    trunk-balanced) export LEAF_SIZE=12 LEAF_SPAN=80 LEAF_LOAD=35 TAP_SIZE=140 DRIVER_LOAD=250 TAP_LOAD=120 BALANCE=1 LEAF_SHARE=0.9 TREE_ARGS=-keep_tree ;;
    trunk-builder-top) export LEAF_SIZE=12 LEAF_SPAN=80 LEAF_LOAD=35 TAP_SIZE=140 DRIVER_LOAD=250 TAP_LOAD=120 BALANCE=0 ROOT=0 STOP_LEVEL=2 TREE_ARGS="-clk_nets clk -max_skew 0.2" ;;
    *) echo "tree_experiment.sh: no experiment named $name" >&2; exit 1 ;;
esac
results=build/backend/results/sky130hd/gfsk_demod/base
rm -rf "$work" && mkdir -p "$work/results/sky130hd/gfsk_demod/base"
cp $results/3_place.odb $results/3_place.sdc "$work/results/sky130hd/gfsk_demod/base/"
make --no-print-directory -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$PWD/flow/backend_config.mk WORK_HOME=$(realpath "$work") \
    OPENROAD_EXE=$(command -v laypnr) NUM_CORES=4 PRE_CTS_TCL=$PWD/$script POST_CTS_TCL=/dev/null do-4_1_cts > "$work/make.log" 2>&1
grep -h "^clock_tree:" "$work/logs/sky130hd/gfsk_demod/base/4_1_cts.log"
MEASURE_LIBS="/opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ls build/backend/kit/*.lib | tr '\n' ' ')" \
MEASURE_DB="$work/results/sky130hd/gfsk_demod/base/4_1_cts.odb" MEASURE_SDC=constraints/gfsk_demod_func.sdc \
PLATFORM_DIR=/opt/orfs/flow/platforms/sky130hd \
    laypnr -exit -no_splash -threads 4 flow/experiments/tree_measure.tcl 2>&1 | grep "^tree_measure:"

LIBERTY_FILES="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram_256x128.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram7_256x256.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram7_256x32.lib ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
TECH_LEF="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
CELL_LEFS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
MACRO_LEFS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram_256x128.lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram7_256x256.lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram7_256x32.lef ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/fakeram7_128x64.lef"
CELL_GDS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"
PLATFORM_DIR="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
MACROS="fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_128x64"

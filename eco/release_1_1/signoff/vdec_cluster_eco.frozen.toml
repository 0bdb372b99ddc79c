# ============================================================================
# vdec_cluster_eco.frozen.toml : frozen 1.0 layout of the ECO
# ============================================================================
# Written by flow/eco/frozen_table.py from the ECO stage's report; do not edit.

# The ECO starts from the routed 1.0 top. Ports, pins, outline, the places
# of the cells it keeps and the clock tree stay as they were.

[frozen]
start  = "build/cluster/results/asap7/vdec_cluster/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_config_copy.copy_status[208]$_DFFE_PP_", "u_config_copy.copy_status[209]$_DFFE_PP_", "u_config_copy.copy_status[210]$_DFFE_PP_", "u_config_copy.copy_status[211]$_DFFE_PP_",
    "u_config_copy.copy_status[212]$_DFFE_PP_", "u_config_copy.copy_status[213]$_DFFE_PP_", "u_config_copy.copy_status[214]$_DFFE_PP_", "u_config_copy.copy_status[215]$_DFFE_PP_",
    "u_config_copy.copy_status[216]$_DFFE_PP_", "u_config_copy.copy_status[217]$_DFFE_PP_", "u_config_copy.copy_status[218]$_DFFE_PP_", "u_config_copy.copy_status[219]$_DFFE_PP_",
    "u_config_copy.copy_status[220]$_DFFE_PP_", "u_config_copy.copy_status[221]$_DFFE_PP_", "u_config_copy.copy_status[222]$_DFFE_PP_", "u_config_copy.copy_status[223]$_DFFE_PP_",
    "u_config_copy.low_full$_DFFE_PP_", "u_config_copy.stalls[0]$_DFFE_PP_", "u_config_copy.stalls[10]$_DFFE_PP_", "u_config_copy.stalls[11]$_DFFE_PP_",
    "u_config_copy.stalls[12]$_DFFE_PP_", "u_config_copy.stalls[13]$_DFFE_PP_", "u_config_copy.stalls[14]$_DFFE_PP_", "u_config_copy.stalls[15]$_DFFE_PP_",
    "u_config_copy.stalls[1]$_DFFE_PP_", "u_config_copy.stalls[2]$_DFFE_PP_", "u_config_copy.stalls[3]$_DFFE_PP_", "u_config_copy.stalls[4]$_DFFE_PP_",
    "u_config_copy.stalls[5]$_DFFE_PP_", "u_config_copy.stalls[6]$_DFFE_PP_", "u_config_copy.stalls[7]$_DFFE_PP_", "u_config_copy.stalls[8]$_DFFE_PP_",
    "u_config_copy.stalls[9]$_DFFE_PP_", "u_ring_node.u_status_sync.stage1[208]$_DFF_P_", "u_ring_node.u_status_sync.stage1[209]$_DFF_P_", "u_ring_node.u_status_sync.stage1[210]$_DFF_P_",
    "u_ring_node.u_status_sync.stage1[211]$_DFF_P_", "u_ring_node.u_status_sync.stage1[212]$_DFF_P_", "u_ring_node.u_status_sync.stage1[213]$_DFF_P_", "u_ring_node.u_status_sync.stage1[214]$_DFF_P_",
    "u_ring_node.u_status_sync.stage1[215]$_DFF_P_", "u_ring_node.u_status_sync.stage1[216]$_DFF_P_", "u_ring_node.u_status_sync.stage1[217]$_DFF_P_", "u_ring_node.u_status_sync.stage1[218]$_DFF_P_",
    "u_ring_node.u_status_sync.stage1[219]$_DFF_P_", "u_ring_node.u_status_sync.stage1[220]$_DFF_P_", "u_ring_node.u_status_sync.stage1[221]$_DFF_P_", "u_ring_node.u_status_sync.stage1[222]$_DFF_P_",
    "u_ring_node.u_status_sync.stage1[223]$_DFF_P_", "u_ring_node.u_status_sync.stage2[208]$_DFF_P_", "u_ring_node.u_status_sync.stage2[209]$_DFF_P_", "u_ring_node.u_status_sync.stage2[210]$_DFF_P_",
    "u_ring_node.u_status_sync.stage2[211]$_DFF_P_", "u_ring_node.u_status_sync.stage2[212]$_DFF_P_", "u_ring_node.u_status_sync.stage2[213]$_DFF_P_", "u_ring_node.u_status_sync.stage2[214]$_DFF_P_",
    "u_ring_node.u_status_sync.stage2[215]$_DFF_P_", "u_ring_node.u_status_sync.stage2[216]$_DFF_P_", "u_ring_node.u_status_sync.stage2[217]$_DFF_P_", "u_ring_node.u_status_sync.stage2[218]$_DFF_P_",
    "u_ring_node.u_status_sync.stage2[219]$_DFF_P_", "u_ring_node.u_status_sync.stage2[220]$_DFF_P_", "u_ring_node.u_status_sync.stage2[221]$_DFF_P_", "u_ring_node.u_status_sync.stage2[222]$_DFF_P_",
    "u_ring_node.u_status_sync.stage2[223]$_DFF_P_", "eco_*", "_36559_", "_36560_",
    "_38259_", "_38260_", "_38261_", "_38262_",
    "_38263_", "_38264_", "_38265_", "_38266_",
    "_38267_", "_38268_", "_38269_", "_38270_",
    "_38271_", "_38272_", "_38273_", "_38274_",
    "_38275_", "_38276_", "_38277_", "_38278_",
    "_38279_", "_38280_", "_38281_", "_38282_",
    "_38283_", "_38284_", "_38285_", "_38286_",
    "_38287_", "_38288_", "_38289_", "_38290_",
    "_38291_", "_38292_", "_38293_", "_38294_",
    "_38295_", "_38296_", "_38297_", "_38298_",
    "_38299_", "_38300_", "_38301_", "_38302_",
    "_38303_", "_38304_", "_38305_", "_38306_",
    "_38307_", "_38308_", "_38309_", "_38310_",
    "_38311_", "_38312_", "_38313_", "_38314_",
    "_38315_", "_38316_", "_38317_", "_38318_",
    "_38319_", "_38320_", "_38321_", "_38322_",
    "_38323_", "_38324_", "_38325_", "_38326_",
    "_38327_", "_38328_", "_38329_", "_38330_",
    "_38331_", "_38332_", "_38333_", "_38334_",
    "_38335_", "_38336_", "_38337_", "_38338_",
    "_38339_", "_38340_", "_38341_", "_38342_",
    "_38343_", "_38344_", "_38345_", "_38346_",
    "_38347_", "_38348_", "_38349_", "_38350_",
    "_38351_", "_38352_", "_38353_", "_38354_",
    "_38355_", "_38356_", "_38357_", "_38358_",
    "_38359_", "_38360_", "_38361_", "_38362_",
    "_38363_", "_38364_", "_38365_", "_38366_",
    "_38367_", "_38368_", "_38369_", "_38370_",
    "_38371_", "_38372_", "_38373_", "_38374_",
    "_38375_", "_38376_", "_38377_", "_38378_",
    "_38379_", "_38380_", "_38381_", "_38382_",
    "_38383_", "_38384_", "_38385_", "_38386_",
    "_38387_", "_38388_", "_38389_", "_38390_",
    "_38391_", "_38392_", "_38393_", "_38394_",
    "_38395_", "_38396_", "_38397_", "_38398_",
    "_38399_", "_38400_", "_38401_", "_38402_",
    "_38403_", "_38404_", "_38405_", "_38406_",
    "_38407_", "_38408_", "_38409_", "_38410_",
    "_38411_", "_38412_", "_38413_", "_38414_",
    "_38415_", "_38416_", "_38417_", "_38418_",
    "_38419_", "_38420_", "_38421_", "_38422_",
    "_38423_", "_38424_", "_38425_", "_38426_",
    "input7", "input8", "load_slew19920", "load_slew19921",
    "load_slew19922", "load_slew19929", "load_slew19930", "load_slew19931",
    "load_slew19932", "load_slew19933", "load_slew19934", "load_slew19935",
    "load_slew19936", "load_slew19937", "load_slew19953", "load_slew19954",
    "load_slew19955", "load_slew19956", "load_slew19957", "load_slew19958",
    "load_slew19959", "load_slew19960", "load_slew19961", "load_slew19962",
    "load_slew19963", "load_slew19964", "load_slew19985", "load_slew20020",
    "load_slew20022", "load_slew20030", "load_slew20054", "load_slew20404",
    "load_slew20430", "load_slew20670", "load_slew20671", "load_slew20672",
    "load_slew20673", "load_slew20674", "load_slew20675", "load_slew20676",
    "load_slew20678", "load_slew20680", "load_slew20681", "load_slew20682",
    "load_slew20684", "load_slew20685", "load_slew20686", "load_slew20687",
    "load_slew20688", "load_slew20689", "load_slew20690", "load_slew20898",
    "load_slew21014", "load_slew21031", "load_slew21032", "load_slew21033",
    "load_slew21034", "load_slew21035", "load_slew21160", "load_slew21161",
    "load_slew21162", "load_slew21163", "load_slew21164", "load_slew21165",
    "load_slew21166", "load_slew21246", "load_slew21247", "load_slew21248",
    "load_slew21249", "load_slew21250", "load_slew21251", "load_slew21252",
    "load_slew21253", "load_slew21254", "load_slew21255", "load_slew21256",
    "load_slew21439", "load_slew21440", "load_slew21441", "load_slew21442",
    "load_slew21630", "load_slew21631", "load_slew21632", "load_slew21633",
    "load_slew21634", "load_slew21635", "load_slew21636", "load_slew21637",
    "load_slew21691", "load_slew21692", "load_slew21693", "load_slew21694",
    "load_slew21695", "load_slew21997", "load_slew21998", "load_slew22010",
    "load_slew22011", "load_slew29644", "load_slew29645", "load_slew29646",
    "load_slew29647", "load_slew30487", "load_slew30488", "load_slew30585",
    "load_slew8933", "load_slew8934", "rebuffer2051", "rebuffer2053",
    "rebuffer2055", "rebuffer2057", "rebuffer2059", "rebuffer2060",
    "rebuffer2062", "rebuffer2064", "rebuffer2067", "rebuffer2069",
    "rebuffer2071", "rebuffer2072", "rebuffer3071", "rebuffer4335",
    "rebuffer4337", "rebuffer5188", "rebuffer5193", "rebuffer5194",
    "rebuffer5197", "rebuffer5198", "rebuffer5202", "rebuffer7418",
]
reason = "the patch adds the STALLS counter, its snapshot bits and their synchronizer (registers u_config_copy.stalls and low_full, u_config_copy.copy_status[223:208] and u_ring_node.u_status_sync.stage1 and stage2[223:208], new sinks of the clock tree behind clock gates), the new clock gates of the counter and the snapshot bits with their clock branch buffer, and the new read select of the ring response (cells eco_*); the 298 cells of the 1.0 read select and its buffers that the change leaves without a load are removed"

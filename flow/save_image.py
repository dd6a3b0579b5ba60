# ============================================================================
# save_image.py    Picture of the placed block from its DEF
# ============================================================================

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/"
macros = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "sg13g2_tech.lef", platform + "sg13g2_stdcell.lef"] + [
    sram + name + ".lef" for name in macros
]
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.load_layout(os.environ["FLOW_DEF"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["FLOW_IMAGE"], 1600, 1000)

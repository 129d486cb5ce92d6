# usage: python def_to_gds.py LAYER_TECH.lyt TECH.lef LAYOUT.def OUTPUT.gds
# The DEF is read as the flow's stream-out reads it: KLayout's reader with the kit's settings.
import sys

import klayout.db as kdb

technology_file, tech_lef, layout_def, output = sys.argv[1:]
technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef]
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
layout.read(layout_def, options)
layout.write(output)

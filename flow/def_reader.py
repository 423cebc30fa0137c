import os
import pya


def read_def(def_file, tech, lefs, macro_layouts=(), macro_mode=1, net_property=None):
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Relative paths would count from the DEF's folder.
    lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in macro_layouts]
    lefdef.macro_resolution_mode = macro_mode
    if net_property:
        lefdef.net_property_name = net_property
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(def_file, options)
    return layout

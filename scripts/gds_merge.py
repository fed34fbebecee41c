import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the cell and SRAM layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
with open(args.def_file) as handle:
    text = handle.read()

# the kit's SRAM masters that the DEF places
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if components is None:
    sys.exit("gds_merge: the DEF has no COMPONENTS section")
srams = sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\S+)", components.group(1), re.M)))

# absolute LEF paths, so that the vias resolve wherever the DEF lies
config = db.LEFDEFReaderConfiguration()
config.paths_relative_to_cwd = True
config.map_file = platform + "/sg13g2.map"
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
] + [pdk + "/libs.ref/sg13g2_sram/lef/" + sram + ".lef" for sram in srams]
config.read_lef_with_def = False
# cells come from their layouts alone, so that a missing one shows as an empty cell
config.macro_resolution_mode = 2
config.macro_layout_files = [
    pdk + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
] + [pdk + "/libs.ref/sg13g2_sram/gds/" + sram + ".gds" for sram in srams]
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top is None or top.name != "wcb":
    sys.exit("gds_merge: the DEF gives no single top cell wcb")

# every placed master needs a layout
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout, such as {empty[:5]}")

# the router's vias, counted in the DEF and in the stream
via_section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
via_names = set(re.findall(r"^\s*- (\S+)", via_section.group(1), re.M)) if via_section else set()
with open(config.lef_files[0]) as handle:
    via_names |= set(re.findall(r"^VIA\s+(\S+)", handle.read(), re.M | re.I))
def_vias = 0
for section in ("NETS", "SPECIALNETS"):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if found is None:
        sys.exit(f"gds_merge: the DEF has no {section} section")
    def_vias += sum(1 for name in re.findall(r"\)\s+(\S+)", found.group(1)) if name in via_names)
stream_vias = sum(
    instance.size() for instance in top.each_inst() if layout.cell(instance.cell_index).name.startswith("VIA_")
)
print(f"gds_merge: {def_vias} vias in the DEF, {stream_vias} in the stream")
if def_vias == 0 or stream_vias < def_vias:
    sys.exit("gds_merge: vias were lost in the stream")

# pins and their labels on the kit's pin and text datatypes
pin_shapes = 0
labels = 0
for number in (8, 10, 30, 50, 67, 126):
    for datatype in (2, 25):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if datatype == 2:
            pin_shapes += top.shapes(index).size()
        else:
            labels += sum(1 for shape in top.shapes(index).each() if shape.is_text())
print(f"gds_merge: {pin_shapes} pin shapes and {labels} labels in the top cell")
if pin_shapes == 0 or labels < len([port for port in re.findall(r"^\s*- (\S+) \+ NET", text, re.M)]):
    sys.exit("gds_merge: the top cell lacks pin shapes or labels")

layout.write(args.out)
print(f"gds_merge: wrote {args.out} with {sum(1 for _ in top.each_inst())} instances")

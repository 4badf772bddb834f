# Clock trunk spacing

import re
import sys

import klayout.db as db

# Read the arguments and the rule's spacing
# The spacing of each layer is taken from the rule in the DEF, in DEF units.
if len(sys.argv) != 3:
    print("check_trunk_spacing: FAIL usage: check_trunk_spacing.py DEF PLATFORM_LEF_DIR")
    sys.exit(1)
def_path, lef_dir = sys.argv[1], sys.argv[2]
rule = "CLOCK_TRUNK"
layers = {"M5": 20, "M6": 22, "M7": 24}
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"check_trunk_spacing: FAIL {text}")


spacing = {}
trunks = set()
net = None
in_rule = False
try:
    with open(def_path) as handle:
        for line in handle:
            if re.match(rf"\s*- {rule}\b", line):
                in_rule = True
            elif in_rule and line.strip().startswith("- ") or "END NONDEFAULTRULES" in line:
                in_rule = False
            match = re.match(r"\s*\+ LAYER (M\d) WIDTH \d+ SPACING (\d+)", line)
            if in_rule and match:
                spacing[match.group(1)] = int(match.group(2))
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            if f"NONDEFAULTRULE {rule}" in line and net is not None:
                trunks.add(net)
except OSError as error:
    fail(f"cannot read {def_path}: {error}")
    sys.exit(1)
missing = [name for name in layers if name not in spacing]
if missing:
    fail(f"rule {rule} gives no spacing on {', '.join(missing)}")
if not trunks:
    fail(f"no net carries the rule {rule}")
if failures:
    sys.exit(1)
print(f"check_trunk_spacing: {len(trunks)} nets carry {rule}, spacing "
      + ", ".join(f"{name} {spacing[name] / 1000:.3f} um" for name in layers))

# Read the layout with each shape's net
lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"]
lef_files += [f"{lef_dir}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lef_files += [f"{lef_dir}/{macro}.lef" for macro in ("fakeregfile_64x64", "fakeram7_64x256", "fakeram7_64x21")]
config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.net_property_name = "net"
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Measure each layer
# Every shape of another net, and every shape with no net, must keep the rule's spacing from a
# trunk shape. Shapes of the trunk's own net are left out.
for name, layer_number in layers.items():
    index = layout.find_layer(layer_number, 0)
    if index is None:
        fail(f"layer {name} is not in the layout")
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.enable_properties()
    everything = db.Region(shapes)
    trunk = db.Region()
    for polygon in everything.each():
        if str(polygon.property("net")) in trunks:
            trunk.insert(polygon)
    if trunk.is_empty():
        fail(f"no trunk wire on {name}")
        continue
    pairs = trunk.separation_check(everything, spacing[name],
                                   property_constraint=db.Region.DifferentPropertiesConstraint)
    print(f"check_trunk_spacing: {name} {trunk.count()} trunk shapes among {everything.count()}, "
          f"{pairs.count()} places closer than {spacing[name] / 1000:.3f} um")
    for pair in list(pairs.each())[:5]:
        box = pair.bbox()
        fail(f"{name} spacing {pair.distance() / 1000:.3f} um at ({box.center().x / 1000:.3f}, "
             f"{box.center().y / 1000:.3f}) um")
    if pairs.count() > 5:
        fail(f"{name} and {pairs.count() - 5} more places")

if failures:
    print(f"check_trunk_spacing: FAIL ({failures} findings)")
    sys.exit(1)
print("check_trunk_spacing: PASS")

import bisect
import gzip
import math
import os
import re
import sys

library_folder = sys.argv[1]
reaches = [int(value) for value in sys.argv[2].split(",")]
derate = 1.05

# wires on M2 to M4: M3's resistance, and a capacitance that covers a neighbour doubling its coupling
resistance = 0.0363
capacitance = 0.25

libraries = {}


def cell_text(library, name):
    if library not in libraries:
        path = os.path.join(library_folder, library)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            libraries[library] = stream.read()
    text = libraries[library]
    start = text.index(f"cell ({name})")
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else None]


def table(cell, pin, kind, related):
    text = cell[cell.index(f"pin ({pin})"):]
    for match in re.finditer(r"timing \(\) \{", text):
        block = text[match.start():match.start() + 20000]
        if re.search(r'related_pin : "(\w+)"', block).group(1) != related:
            continue
        found = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);', block)
        slews = [float(value) for value in found.group(1).split(",")]
        loads = [float(value) for value in found.group(2).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', found.group(3))]
        return slews, loads, values
    sys.exit(f"FAIL spare reach: no {kind} from {related} to {pin}")


def lookup(entry, slew, load):
    slews, loads, values = entry

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    low_slew, high_slew = bracket(slews, slew)
    low_load, high_load = bracket(loads, load)
    along_slew = (slew - slews[low_slew]) / (slews[high_slew] - slews[low_slew])
    along_load = (load - loads[low_load]) / (loads[high_load] - loads[low_load])
    return (values[low_slew][low_load] * (1 - along_slew) * (1 - along_load)
            + values[high_slew][low_load] * along_slew * (1 - along_load)
            + values[low_slew][high_load] * (1 - along_slew) * along_load
            + values[high_slew][high_load] * along_slew * along_load)


def pin_capacitance(cell, pin):
    text = cell[cell.index(f"pin ({pin})"):]
    return float(re.search(r"capacitance : ([\d.]+)", text).group(1))


def stage(cell, pin, related, slew, load):
    delay = max(lookup(table(cell, pin, "cell_rise", related), slew, load),
                lookup(table(cell, pin, "cell_fall", related), slew, load))
    edge = max(lookup(table(cell, pin, "rise_transition", related), slew, load),
               lookup(table(cell, pin, "fall_transition", related), slew, load))
    return delay, edge


def wire(length, load):
    return resistance * length * (capacitance * length / 2 + load)


drivers = {
    "INVx1, LVT": ("asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "INVx1_ASAP7_75t_L"),
    "INVx1, RVT": ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "INVx1_ASAP7_75t_R"),
    "INVxp67, RVT": ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "INVxp67_ASAP7_75t_R"),
    "INVxp33, RVT": ("asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "INVxp33_ASAP7_75t_R"),
}
spare = cell_text("asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "NAND2x1_ASAP7_75t_L")
load = cell_text("asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "AO221x1_ASAP7_75t_R")
spare_pin = pin_capacitance(spare, "A")
load_pin = pin_capacitance(load, "B2")

# The old path: the driver into the load pin over 2 um. The new one: the driver over R to the spare,
# the spare over R back to the load pin, and the load switched by the slower edge.
print("driver\t" + "\t".join(f"R = {reach} um" for reach in reaches))
for name, (library, master) in drivers.items():
    driver = cell_text(library, master)
    before, before_edge = stage(driver, "Y", "A", 20, load_pin + capacitance * 2)
    before += stage(load, "Y", "B2", before_edge, 1.0)[0]
    figures = []
    for reach in reaches:
        delay, edge = stage(driver, "Y", "A", 20, spare_pin + capacitance * reach)
        first = wire(reach, spare_pin)
        spare_delay, spare_edge = stage(spare, "Y", "A", math.hypot(edge, 2.2 * first), load_pin + capacitance * reach)
        second = wire(reach, load_pin)
        load_delay = stage(load, "Y", "B2", math.hypot(spare_edge, 2.2 * second), 1.0)[0]
        after = delay + first + spare_delay + second + load_delay
        figures.append(f"{(after - before) * derate:.0f} ps")
    print(name + "\t" + "\t".join(figures))

import argparse
import gzip
import re
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True, help="routed database of the run")
parser.add_argument("--spef", required=True, help="the sign-off's extraction of the same layout")
parser.add_argument("--liberty", required=True, help="any cell library, for the timer's units")
parser.add_argument("--layer-rc", required=True, help="the flow's LAYER_PARASITICS_FILE")
parser.add_argument("--layers", nargs="+", required=True, help="routing layers of the level")
parser.add_argument("--run", required=True, help="the run that built the layout")
parser.add_argument("--table", required=True)
parser.add_argument("--append", action="store_true")
args = parser.parse_args()


def fail(message):
    print(f"layer rc: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# lengths by layer and vias by cut, from the routed wires
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = args.layers
cuts = [f"V{index}" for index in range(int(layers[0][1:]) - 1, int(layers[-1][1:]))]
lengths = {}
vias = {}
ports = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    length = dict.fromkeys(layers, 0.0)
    count = dict.fromkeys(cuts, 0)
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        previous = path.point
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                cut = f"V{via.getBottomLayer().getName()[1:]}"
                if cut in count:
                    count[cut] += 1
            elif shape.layer.getName() in length:
                step = abs(shape.point.x() - previous.x()) + abs(shape.point.y() - previous.y())
                length[shape.layer.getName()] += step / dbu
            previous = shape.point
    if sum(length.values()) == 0:
        continue
    name = plain(net.getName())
    lengths[name] = length
    vias[name] = count
    if len(net.getBTerms()):
        ports.add(name)
if not lengths:
    fail(f"no routed nets in {args.odb}")

# the flow's values, as the timer holds them once the file is sourced
design.evalTclString(f"read_liberty {args.liberty}")
design.evalTclString(f"source {args.layer_rc}")
flow = {}
for layer in layers:
    tcl_layer = f"[[ord::get_db_tech] findLayer {layer}]"
    resistance = float(design.evalTclString(f"est::layer_resistance {tcl_layer} [sta::cmd_scene]")) * 1e-6
    capacitance = float(design.evalTclString(f"est::layer_capacitance {tcl_layer} [sta::cmd_scene]")) * 1e9
    flow[layer] = (resistance, capacitance)
flow_signal = (float(design.evalTclString("est::wire_signal_resistance [sta::cmd_scene]")) * 1e-6,
               float(design.evalTclString("est::wire_signal_capacitance [sta::cmd_scene]")) * 1e9)

# each net's total capacitance and the sum of its resistors, from the SPEF
opener = gzip.open if args.spef.endswith(".gz") else open
names = {}
extracted = {}
with opener(args.spef, "rt") as spef:
    section = None
    current = None
    for line in spef:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = plain(match.group(2))
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            current = names.get(key, plain(key))
            extracted[current] = [float(total), 0.0]
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "net"
        elif line.startswith("*END"):
            current = None
        elif section == "res" and current is not None:
            fields = line.split()
            if len(fields) == 4:
                extracted[current][1] += float(fields[3])
if not extracted:
    fail(f"no nets in {args.spef}")

# per-layer values that best explain the extraction, by least squares over every routed net
common = sorted(set(lengths) & set(extracted))
if len(common) < 0.9 * len(lengths):
    fail(f"only {len(common)} of {len(lengths)} routed nets found in {args.spef}")
length_matrix = numpy.array([[lengths[name][layer] for layer in layers] for name in common])
via_matrix = numpy.array([[vias[name][cut] for cut in cuts] for name in common], dtype=float)
capacitance = numpy.array([extracted[name][0] * 1e3 for name in common])
resistance = numpy.array([extracted[name][1] for name in common])
fit_capacitance = numpy.linalg.lstsq(length_matrix, capacitance, rcond=None)[0]

# the cuts' resistance is the same number in the flow and in the extraction, so it is taken off
# before the layers' resistance is fitted; fitted along, it takes up part of the lower layers'
report = design.evalTclString("sta::redirect_string_begin; report_layer_rc; sta::redirect_string_end")
cut_ohms = {match.group(1): float(match.group(2)) * 1e3 for match in re.finditer(r"^\s*(V\d+)\s*\|\s*(\S+)", report, re.M)}
if not set(cuts) <= set(cut_ohms):
    fail(f"report_layer_rc gave no resistance for {sorted(set(cuts) - set(cut_ohms))}")
via_r = numpy.array([cut_ohms[cut] for cut in cuts])
fit_resistance = numpy.linalg.lstsq(length_matrix, resistance - via_matrix @ via_r, rcond=None)[0]

# each net's wire as the flow would estimate it on the routed lengths, against the extraction
flow_c = numpy.array([flow[layer][1] for layer in layers])


def ratio(selection, values, model):
    estimate = model[selection]
    measured = values[selection]
    keep = measured > 0
    return numpy.percentile(estimate[keep] / measured[keep], [10, 50, 90]) if keep.any() else None


total = length_matrix.sum(axis=1)
port = numpy.array([name in ports for name in common])
flow_net_c = length_matrix @ flow_c
fit_net_c = length_matrix @ fit_capacitance
mode = "a" if args.append else "w"
with open(args.table, mode) as table:
    if not args.append:
        table.write("# generated by flow/common/layer_rc.py (make layer-rc); do not edit\n")
    table.write(f"\n{args.level}, run {args.run}\n")
    table.write(f"routed database {args.odb}\nextraction {args.spef}\nflow's layer file {args.layer_rc}\n")
    table.write(f"{len(common)} nets, {total.sum() / 1e3:.1f} mm of wire, {port.sum()} on ports\n\n")
    table.write(f"{'layer':<6} {'wire mm':>8} {'share':>6}  {'flow ohm/um':>11} {'fit ohm/um':>10} {'flow/fit':>8}"
                f"  {'flow fF/um':>10} {'fit fF/um':>9} {'flow/fit':>8}\n")
    for index, layer in enumerate(layers):
        wire = length_matrix[:, index].sum()
        r_flow, c_flow = flow[layer]
        r_fit, c_fit = fit_resistance[index], fit_capacitance[index]
        table.write(f"{layer:<6} {wire / 1e3:8.1f} {wire / total.sum():6.1%}  {r_flow:11.2f} {r_fit:10.2f} {r_flow / r_fit:8.2f}"
                    f"  {c_flow:10.4f} {c_fit:9.4f} {c_flow / c_fit:8.2f}\n")
    share = length_matrix.sum(axis=0) / total.sum()
    r_fit, c_fit = share @ fit_resistance, share @ fit_capacitance
    r_flow, c_flow = flow_signal
    table.write(f"{'signal':<6} {total.sum() / 1e3:8.1f} {1:6.1%}  {r_flow:11.2f} {r_fit:10.2f} {r_flow / r_fit:8.2f}"
                f"  {c_flow:10.4f} {c_fit:9.4f} {c_flow / c_fit:8.2f}\n")
    table.write("signal: the flow's estimate before global routing, against the layers' fit weighted by wire length\n")
    table.write(f"\n{'cut':<6} {'vias':>8}  {'ohm':>6}\n")
    for index, cut in enumerate(cuts):
        table.write(f"{cut:<6} {int(via_matrix[:, index].sum()):8d}  {via_r[index]:6.2f}\n")
    table.write("\nwire capacitance of each net, estimate over extraction, 10th, 50th and 90th percentile\n")
    for label, selection in (("all nets", total > 0), ("port nets", port)):
        for model_label, model in (("flow's layers", flow_net_c), ("fitted layers", fit_net_c)):
            spread = ratio(selection, capacitance, model)
            if spread is None:
                fail(f"no {label} with capacitance")
            table.write(f"{label:<10} {model_label:<14} {spread[0]:5.2f} {spread[1]:5.2f} {spread[2]:5.2f}\n")

print(f"layer rc: {args.level}, {len(common)} nets, table in {args.table}")
share = length_matrix.sum(axis=0) / total.sum()
print(f"set_wire_rc -signal -resistance {share @ fit_resistance / 1e3:.4e} -capacitance {share @ fit_capacitance:.4e}")
for index, layer in enumerate(layers):
    print(f"set_layer_rc -layer {layer} -resistance {fit_resistance[index] / 1e3:.4e} -capacitance {fit_capacitance[index]:.4e}")

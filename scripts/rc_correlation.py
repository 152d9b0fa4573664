#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_correlation.py
# Routed wire against estimated and extracted parasitics
# ------------------------------------------------------------------
import argparse
import math
import pathlib
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
ESTIMATES = ["placement", "global_route"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Nets with less routed wire than this stay out of the fit, since their
# capacitance is mostly pin access and via landing
FIT_MIN_LENGTH_UM = 10.0
# A layer net has at least this share of its wire on one layer
LAYER_NET_SHARE = 0.8


def stop(message):
    print(f"RC CORRELATION FAIL: {message}")
    sys.exit(2)


def plain(name):
    return name.replace("\\", "")


def source_file(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        stop(f"{path} is missing or empty")
    return path


# ==================================================================
# DEF routed wire
# ==================================================================
def read_def(path):
    units, declared, via_cuts, nets = None, None, {}, []
    statement, start, inside, closed = [], 0, False, False
    with open(source_file(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["-"] and "LAYERS" in words:
                    via_cuts[words[1]] = words[words.index("LAYERS") + 2]
                elif words[:1] == ["NETS"]:
                    if units is None:
                        stop(f"{path}: NETS before UNITS")
                    declared, inside = int(words[1]), True
                continue
            if words[:2] == ["END", "NETS"]:
                closed = True
                break
            if not statement:
                start = number
            statement.append(line)
            if line.rstrip().endswith(";"):
                nets.append(parse_net(f"{path}:{start}", " ".join(statement), units, via_cuts))
                statement = []
    if declared is None:
        stop(f"{path}: no NETS section")
    if not closed or statement:
        stop(f"{path}: NETS section ends without END NETS after {len(nets)} nets (truncated file)")
    if len(nets) != declared:
        stop(f"{path}: NETS declares {declared} nets but {len(nets)} were read")
    return nets


def parse_net(where, statement, units, via_cuts):
    tokens = statement.replace(";", " ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        stop(f"{where}: unparsed net statement: {statement.strip()[:80]}")
    net = {"name": plain(tokens[1]), "use": "SIGNAL", "pins": 0,
           "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0)}
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        if i + 3 >= len(tokens) or tokens[i + 3] != ")":
            stop(f"{where}: unparsed connection in net {net['name']}")
        net["pins"] += 1
        i += 4
    while i < len(tokens):
        word = tokens[i]
        keyword = tokens[i + 1] if word == "+" and i + 1 < len(tokens) else None
        if keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            if keyword == "USE":
                net["use"] = tokens[i + 2]
            i += 3
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i = parse_path(tokens, i + 2, net, where, units, via_cuts)
        elif word == "NEW":
            i = parse_path(tokens, i + 1, net, where, units, via_cuts)
        else:
            stop(f"{where}: unparsed word {keyword or word} in net {net['name']}")
    return net


def via_cut(name, via_cuts):
    match = re.match(r"VIA(\d)(\d)$", name)
    if match and int(match.group(2)) == int(match.group(1)) + 1:
        return f"V{match.group(1)}"
    return via_cuts.get(name)


def parse_path(tokens, i, net, where, units, via_cuts):
    """One routed path: a layer, then points, patches and vias"""
    layer = tokens[i]
    if layer not in LAYERS:
        stop(f"{where}: net {net['name']} is routed on {layer}, outside M1 to M7")
    i += 1
    point, via_seen = None, False
    while i < len(tokens) and tokens[i] not in ("NEW", "+"):
        word = tokens[i]
        if word == "(":
            end = tokens.index(")", i) if ")" in tokens[i:i + 5] else -1
            values = tokens[i + 1:end]
            # A point after a via would continue on the via's other layer,
            # which the router does not write; it is refused, not guessed.
            if end < 0 or len(values) not in (2, 3) or via_seen or (point is None and "*" in values[:2]):
                stop(f"{where}: unparsed point in net {net['name']}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                if x != point[0] and y != point[1]:
                    stop(f"{where}: diagonal segment in net {net['name']}")
                net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            i = end + 1
        elif word == "RECT":
            if tokens[i + 1:i + 7:5] != ["(", ")"]:
                stop(f"{where}: unparsed patch in net {net['name']}")
            i += 7
        elif word == "TAPER":
            i += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            i += 2
        else:
            cut = via_cut(word, via_cuts)
            if cut not in CUTS:
                stop(f"{where}: unknown via or word {word} in net {net['name']}")
            net["vias"][cut] += 1
            via_seen = True
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTS:
                i += 1
    return i


def total_length(net):
    return sum(net["length"].values())


# ==================================================================
# SPEF
# ==================================================================
UNIT_SCALE = {"*C_UNIT": {"PF": 1e3, "FF": 1.0}, "*R_UNIT": {"OHM": 1.0, "KOHM": 1e3}}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}


def read_spef(path):
    """Wire capacitance in fF, couplings counted to ground, and the sum
    of the resistors in ohm, by net name"""
    scale, names, nets = {}, {}, {}
    section, net, total = None, None, 0.0
    with open(source_file(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            where = f"{path}:{number}"
            head = words[0]
            if head in UNIT_SCALE:
                unit = UNIT_SCALE[head].get(words[2].upper()) if len(words) == 3 else None
                if unit is None:
                    stop(f"{where}: unknown unit {line.strip()}")
                scale[head] = float(words[1]) * unit
            elif head in HEADER and net is None:
                pass
            elif head in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and net is None:
                section = head
            elif head == "*D_NET":
                if net is not None:
                    stop(f"{where}: net {net} has no *END")
                if len(scale) != 2:
                    stop(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                net = plain(names.get(words[1], words[1]))
                total = float(words[2]) * scale["*C_UNIT"]
                nets[net] = [0.0, 0.0]
                section = None
            elif head in ("*CONN", "*CAP", "*RES") and net is not None:
                section = head
            elif head == "*END" and net is not None:
                capacitance = nets[net][0]
                if abs(capacitance - total) > 1e-3 * total + 1e-6:
                    stop(f"{where}: net {net} declares {total:.6f} fF but its *CAP lines give {capacitance:.6f}")
                net, section = None, None
            elif section == "*NAME_MAP" and len(words) == 2 and head.startswith("*"):
                names[head] = words[1]
            elif section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                pass
            elif section == "*CONN" and head in ("*I", "*P", "*N"):
                pass
            elif section == "*CAP" and len(words) in (3, 4):
                nets[net][0] += float(words[-1]) * scale["*C_UNIT"]
            elif section == "*RES" and len(words) == 4:
                nets[net][1] += float(words[3]) * scale["*R_UNIT"]
            else:
                stop(f"{where}: unparsed line: {line.strip()[:80]}")
    if net is not None:
        stop(f"{path}: net {net} has no *END (truncated file)")
    if not nets:
        stop(f"{path}: no *D_NET")
    return nets


# ==================================================================
# Platform values per layer
# ==================================================================
def read_layer_rc(path):
    """Values in kohm and fF per um, the Liberty units of the timer"""
    layers, cuts, wires = {}, {}, {}
    number_pattern = r"(-?[0-9.]+(?:[eE][-+]?\d+)?)"
    for number, line in enumerate(source_file(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        layer = re.fullmatch(rf"set_layer_rc -layer (M\d) -resistance {number_pattern} -capacitance {number_pattern}", line)
        cut = re.fullmatch(rf"set_layer_rc -via (V\d) -resistance {number_pattern}", line)
        wire = re.fullmatch(rf"set_wire_rc -(signal|clock) -resistance {number_pattern} -capacitance {number_pattern}", line)
        if layer:
            layers[layer.group(1)] = (float(layer.group(2)), float(layer.group(3)))
        elif cut:
            cuts[cut.group(1)] = float(cut.group(2))
        elif wire:
            wires[wire.group(1)] = (float(wire.group(2)), float(wire.group(3)))
        else:
            stop(f"{path}:{number}: unparsed line: {line[:80]}")
    missing = [name for name in LAYERS if name not in layers] + [name for name in CUTS if name not in cuts]
    missing += [kind for kind in ("signal", "clock") if kind not in wires]
    if missing:
        stop(f"{path}: no value for {' '.join(missing)}")
    return layers, cuts, wires


# ==================================================================
# Least squares
# ==================================================================
def least_squares(rows, targets):
    """Solves the normal equations by Gauss-Jordan with pivoting"""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, target in zip(rows, targets):
        for a in range(size):
            if row[a]:
                for b in range(size):
                    matrix[a][b] += row[a] * row[b]
                matrix[a][size] += row[a] * target
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12 * max(1.0, abs(matrix[column][column])):
            stop(f"the fit is singular in column {column + 1}")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[r][size] / matrix[r][r] for r in range(size)]


def fit_columns(rows, targets):
    """Fit of the columns that hold any wire; the others give None"""
    used = [c for c in range(len(rows[0])) if any(row[c] for row in rows)]
    values = least_squares([[row[c] for c in used] for row in rows], targets)
    fit = [None] * len(rows[0])
    for column, value in zip(used, values):
        fit[column] = value
    rms = relative_rms([[row[c] for c in used] for row in rows], targets, values)
    return fit, rms


def relative_rms(rows, targets, values):
    errors = [(sum(a * b for a, b in zip(row, values)) - target) / target
              for row, target in zip(rows, targets) if target > 0]
    return math.sqrt(sum(e * e for e in errors) / len(errors))


# ==================================================================
# Steps
# ==================================================================
def write_lengths(def_file, out_dir):
    nets = read_def(def_file)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "lengths.tsv", "w") as out:
        print(f"# routed wire of {def_file}, written by scripts/rc_correlation.py", file=out)
        print("\t".join(["net", "use", "pins"] + LAYERS + CUTS), file=out)
        for net in nets:
            lengths = [f"{net['length'][layer]:.3f}" for layer in LAYERS]
            vias = [str(net["vias"][cut]) for cut in CUTS]
            print("\t".join([net["name"], net["use"], str(net["pins"])] + lengths + vias), file=out)

    # The longest signal net that keeps most of its wire on each layer
    picks = []
    for layer in LAYERS[1:]:
        best = max((net for net in nets if net["use"] == "SIGNAL" and total_length(net) > 0
                    and net["length"][layer] >= LAYER_NET_SHARE * total_length(net)),
                   key=total_length, default=None)
        if best is None:
            print(f"no signal net has {LAYER_NET_SHARE:.0%} of its wire on {layer}")
        else:
            picks.append(f"{layer} {best['name']}")
    (out_dir / "layer_nets.txt").write_text("".join(f"{pick}\n" for pick in picks))
    routed = [net for net in nets if total_length(net) > 0]
    print(f"{def_file}: {len(nets)} nets, {len(routed)} with wire, "
          f"{sum(map(total_length, routed)) / 1e3:.1f} mm routed")
    print(f"layer nets: {', '.join(picks)}")


def read_lengths(path):
    nets = {}
    for number, line in enumerate(source_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "net":
            continue
        if len(fields) != 3 + len(LAYERS) + len(CUTS):
            stop(f"{path}:{number}: unparsed line")
        nets[fields[0]] = {"use": fields[1], "pins": int(fields[2]),
                           "length": dict(zip(LAYERS, map(float, fields[3:3 + len(LAYERS)]))),
                           "vias": dict(zip(CUTS, map(int, fields[3 + len(LAYERS):])))}
    return nets


def read_values(path):
    values = {}
    for number, line in enumerate(source_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] != "value":
            stop(f"{path}:{number}: unparsed line")
        values[fields[1]] = float(fields[2])
    return values


def read_estimates(out_dir, values):
    estimates = {"placement": read_spef(out_dir / "placement.spef")}
    if values["guided_nets"] > 0:
        estimates["global_route"] = read_spef(out_dir / "global_route.spef")
    else:
        print("the routed stage carries no global route guides, so there is no global route estimate")
    return estimates


def extracted_nets(nets, extracted_file):
    extracted = read_spef(extracted_file)
    wired = [name for name, net in nets.items() if total_length(net) > 0 or sum(net["vias"].values())]
    lost = [name for name in wired if name not in extracted]
    if lost:
        stop(f"{len(lost)} nets with routed wire have no *D_NET in {extracted_file}, first {lost[0]}")
    return extracted, wired


def layer_mix(net):
    total = total_length(net)
    shares = sorted(((length / total, layer) for layer, length in net["length"].items()
                     if length >= 0.1 * total), reverse=True)
    return " ".join(f"{layer} {share:.0%}" for share, layer in shares)


def fit(out_dir, extracted_file, layer_rc_file):
    nets = read_lengths(out_dir / "lengths.tsv")
    layers, cuts, wires = read_layer_rc(layer_rc_file)
    extracted, wired = extracted_nets(nets, extracted_file)
    values = read_values(out_dir / "values.tsv")
    estimates = read_estimates(out_dir, values)

    # Every net in every source
    with open(out_dir / "nets.tsv", "w") as out:
        print("# wire of every net by source in fF and ohm, written by scripts/rc_correlation.py", file=out)
        columns = ["net", "use", "length_um"] + [f"{layer}_um" for layer in LAYERS] + ["vias",
                   "c_platform", "r_platform"]
        columns += [f"{kind}_{source}" for source in list(estimates) + ["extracted"] for kind in ("c", "r")]
        print("\t".join(columns), file=out)
        for name in wired:
            net = nets[name]
            c_platform = sum(layers[layer][1] * net["length"][layer] for layer in LAYERS)
            r_platform = 1e3 * (sum(layers[layer][0] * net["length"][layer] for layer in LAYERS)
                                + sum(cuts[cut] * net["vias"][cut] for cut in CUTS))
            row = [name, net["use"], f"{total_length(net):.3f}"]
            row += [f"{net['length'][layer]:.3f}" for layer in LAYERS]
            row += [str(sum(net["vias"].values())), f"{c_platform:.4f}", f"{r_platform:.1f}"]
            for table in list(estimates.values()) + [extracted]:
                c, r = table.get(name, (None, None))
                row += ["none", "none"] if c is None else [f"{c:.4f}", f"{r:.1f}"]
            print("\t".join(row), file=out)
    for source, table in estimates.items():
        missing = [name for name in wired if name not in table]
        print(f"{source}: {len(table)} nets estimated, {len(missing)} nets with wire have none"
              + (f" (first {missing[0]})" if missing else ""))

    # Capacitance and resistance per layer over the signal nets, from
    # the extraction and from the global route estimate
    fitted = [name for name in wired if nets[name]["use"] == "SIGNAL"
              and total_length(nets[name]) >= FIT_MIN_LENGTH_UM]
    length_rows = [[nets[name]["length"][layer] for layer in LAYERS] for name in fitted]
    via_rows = [[nets[name]["vias"][cut] for cut in CUTS] for name in fitted]
    c_fit, c_rms = fit_columns(length_rows, [extracted[name][0] for name in fitted])
    r_fit, r_rms = fit_columns([a + b for a, b in zip(length_rows, via_rows)],
                               [extracted[name][1] / 1e3 for name in fitted])
    guide = dict.fromkeys(LAYERS)
    if "global_route" in estimates:
        routed = [index for index, name in enumerate(fitted) if name in estimates["global_route"]]
        guide_fit, guide_rms = fit_columns([length_rows[index] for index in routed],
                                           [estimates["global_route"][fitted[index]][0] for index in routed])
        guide = {layer: value / layers[layer][1] if value is not None and layers[layer][1] > 1e-6 else None
                 for layer, value in zip(LAYERS, guide_fit)}

    print()
    print(f"Fit over {len(fitted)} signal nets with {FIT_MIN_LENGTH_UM:.0f} um of wire or more, "
          f"rms error per net C {c_rms:.1%}, R {r_rms:.1%} (fF/um, ohm/um)")
    print(f"{'layer':6} {'wire mm':>8} {'share':>6} {'C plat':>7} {'C fit':>7} {'ratio':>6} "
          f"{'R plat':>7} {'R fit':>7} {'ratio':>6} {'guide':>6} {'C grt':>7} {'R grt':>7}")
    all_length = sum(map(sum, length_rows))
    for index, layer in enumerate(LAYERS):
        wire = sum(row[index] for row in length_rows)
        r_platform, c_platform = layers[layer][0] * 1e3, layers[layer][1]
        line = f"{layer:6} {wire / 1e3:8.2f} {wire / all_length:6.1%} {c_platform:7.4f}"
        if c_fit[index] is None:
            print(f"{line} {'no wire':>7}")
            continue
        line += f" {c_fit[index]:7.4f} {c_fit[index] / c_platform:6.2f} {r_platform:7.2f}"
        line += f" {r_fit[index] * 1e3:7.2f} {r_fit[index] * 1e3 / r_platform:6.2f}"
        if guide[layer] is not None:
            line += f" {guide[layer]:6.2f} {c_fit[index] / guide[layer]:7.4f} {r_fit[index] * 1e3 / guide[layer]:7.2f}"
        print(line)
    for index, cut in enumerate(CUTS):
        count = sum(row[index] for row in via_rows)
        value = r_fit[len(LAYERS) + index] * 1e3
        print(f"{cut:6} {count:8d} vias {'':21} {cuts[cut] * 1e3:7.2f} {value:7.2f} {value / (cuts[cut] * 1e3):6.2f}")
    print("guide: global route estimate per routed um over the platform value, the length of the guides against "
          "the routed wire; C grt and R grt: fitted values divided by it")

    # One value per um for estimates without layers
    print()
    print("Wire of one kind against the placement estimate's length (its C over the value in force)")
    print(f"{'kind':7} {'nets':>6} {'routed mm':>10} {'steiner mm':>10} {'detour':>7} {'C/routed':>9} "
          f"{'C/steiner':>9} {'R/routed':>9} {'R/steiner':>9} {'C now':>7} {'R now':>7}")
    detour = {}
    for kind, use in (("signal", "SIGNAL"), ("clock", "CLOCK")):
        c_now, r_now = values[f"{kind}_c_ff_per_um"], values[f"{kind}_r_ohm_per_um"]
        chosen = [name for name in wired if nets[name]["use"] == use and name in estimates["placement"]
                  and estimates["placement"][name][0] > 0]
        routed = sum(total_length(nets[name]) for name in chosen)
        steiner = sum(estimates["placement"][name][0] / c_now for name in chosen)
        c_sum = sum(extracted[name][0] for name in chosen)
        r_sum = sum(extracted[name][1] for name in chosen)
        detour[kind] = routed / steiner
        print(f"{kind:7} {len(chosen):6d} {routed / 1e3:10.2f} {steiner / 1e3:10.2f} {routed / steiner:7.3f} "
              f"{c_sum / routed:9.4f} {c_sum / steiner:9.4f} {r_sum / routed:9.2f} {r_sum / steiner:9.2f} "
              f"{c_now:7.4f} {r_now:7.2f}")
    print(f"platform set_wire_rc: signal {wires['signal'][0] * 1e3:.2f} ohm/um {wires['signal'][1]:.4f} fF/um, "
          f"clock {wires['clock'][0] * 1e3:.2f} ohm/um {wires['clock'][1]:.4f} fF/um")

    print()
    print("Totals over the nets that every source has, estimate against extraction")
    for kind, use in (("signal", "SIGNAL"), ("clock", "CLOCK")):
        common = [name for name in wired if nets[name]["use"] == use
                  and all(name in table for table in estimates.values())]
        c_ext = sum(extracted[name][0] for name in common)
        r_ext = sum(extracted[name][1] for name in common)
        line = f"{kind:7} {len(common):6d} nets  extracted {c_ext / 1e3:7.2f} pF {r_ext / 1e6:6.2f} Mohm"
        for source, table in estimates.items():
            line += (f"  {source} C x{sum(table[name][0] for name in common) / c_ext:.3f}"
                     f" R x{sum(table[name][1] for name in common) / r_ext:.3f}")
        print(line)

    # Candidate values, tried by the timing step
    mix_c = sum(c_fit[i] * sum(row[i] for row in length_rows) for i in range(len(LAYERS)) if c_fit[i] is not None)
    mix_r = sum(r_fit[i] * sum(row[i] for row in length_rows) for i in range(len(LAYERS)) if r_fit[i] is not None)
    mix_c, mix_r = mix_c / all_length, mix_r / all_length
    candidates = {
        "placement_routed": [f"set_wire_rc -signal -resistance {mix_r:.5E} -capacitance {mix_c:.5E}"],
        "placement_estimated": [f"set_wire_rc -signal -resistance {mix_r * detour['signal']:.5E}"
                                f" -capacitance {mix_c * detour['signal']:.5E}"],
        "global_route_fitted": [f"set_layer_rc -layer {layer} -resistance {r_fit[i]:.5E} -capacitance {c_fit[i]:.5E}"
                                for i, layer in enumerate(LAYERS) if c_fit[i] is not None],
    }
    if "global_route" in estimates:
        candidates["global_route_guides"] = [
            f"set_layer_rc -layer {layer} -resistance {r_fit[i] / guide[layer]:.5E}"
            f" -capacitance {c_fit[i] / guide[layer]:.5E}"
            for i, layer in enumerate(LAYERS) if c_fit[i] is not None and guide[layer] is not None]
    print()
    print("Candidate values in kohm and fF per um, tried by the timing step")
    for old in out_dir.glob("candidate_*.tcl"):
        old.unlink()
    for name, commands in candidates.items():
        text = f"# {name}: values fitted on {extracted_file}, written by scripts/rc_correlation.py\n"
        (out_dir / f"candidate_{name}.tcl").write_text(text + "\n".join(commands) + "\n")
        print(f"{name}:")
        for command in commands:
            print(f"  {command}")


def read_timer(path):
    """Figures of the timing step, by source in the order it ran them"""
    values, endpoints, paths, figures, sources = {}, {}, {}, {}, []
    fields = []
    for number, line in enumerate(source_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "value" and len(fields) == 3:
            values[fields[1]] = fields[2]
        elif fields[0] == "source" and len(fields) == 2:
            sources.append(fields[1])
        elif fields[0] == "endpoint" and len(fields) == 4:
            endpoints.setdefault(fields[1], {})[fields[2]] = fields[3]
        elif fields[0] == "path" and len(fields) == 7:
            paths.setdefault(fields[1], {})[fields[2]] = [float(value) for value in fields[3:]]
        elif fields[0] == "net" and len(fields) == 6:
            figures.setdefault(fields[1], {"role": fields[2]})[fields[3]] = (fields[4], fields[5])
        elif fields != ["done"]:
            stop(f"{path}:{number}: unparsed line")
    if fields != ["done"]:
        stop(f"{path}: the timing step did not finish")
    return values, sources, endpoints, paths, figures


def report(out_dir, extracted_file):
    nets = read_lengths(out_dir / "lengths.tsv")
    extracted, wired = extracted_nets(nets, extracted_file)
    tables = read_estimates(out_dir, read_values(out_dir / "values.tsv"))
    tables["extracted"] = extracted
    values, sources, endpoints, paths, figures = read_timer(out_dir / "timing.tsv")
    base = [source for source in sources if source in tables]

    print(f"Slow corner setup by source, and its slack less the extracted one over the {len(endpoints)} "
          "endpoints below (ps)")
    for source in sources:
        errors = [float(slacks[source]) - float(slacks["extracted"]) for slacks in endpoints.values()]
        print(f"  {source:22} WNS {float(values[f'wns_{source}']):9.2f}  TNS {float(values[f'tns_{source}']):10.2f}"
              f"  mean {sum(errors) / len(errors):7.2f}  rms {math.sqrt(sum(e * e for e in errors) / len(errors)):6.2f}"
              f"  at {values[f'worst_{source}']}")

    print()
    print("Nets of the worst path, its capture clock and long nets of one layer "
          "(fF, ohm, wire delay to the farthest load in ps with the late net derate)")
    print(f"{'net':24} {'role':8} {'um':>6} {'layers':20} "
          + " ".join(f"{'C ' + s[:6]:>8} {'R ' + s[:6]:>8} {'d ' + s[:6]:>8}" for s in base))
    for name, figure in figures.items():
        if name not in nets:
            stop(f"the timer reports net {name}, which the DEF lacks")
        line = f"{name[:24]:24} {figure['role']:8} {total_length(nets[name]):6.1f} {layer_mix(nets[name]):20}"
        for source in base:
            c, r = tables[source].get(name, (float("nan"), float("nan")))
            timer_c, delay = figure[source]
            if abs(float(timer_c) - c) > 0.01 * c + 1e-3:
                stop(f"net {name}: the timer holds {timer_c} fF on the {source} source but its SPEF gives {c:.4f}")
            line += f" {c:8.2f} {r:8.0f} {delay:>8}"
        print(line)

    print()
    print("Setup slack of the worst endpoints on each source (ps)")
    labels = {source: source.replace("placement", "place").replace("global_route", "grt") for source in sources}
    print(f"{'endpoint':46} " + " ".join(f"{labels[source][:15]:>15}" for source in sources))
    for endpoint, slacks in endpoints.items():
        print(f"{endpoint[:46]:46} " + " ".join(f"{slacks[source]:>15}" for source in sources))

    print()
    print("Worst paths: launch and capture clock latency, reconvergence credit, data path (ps)")
    print(f"{'endpoint':46} {'source':26} {'launch':>8} {'capture':>8} {'credit':>7} {'data':>8} {'slack':>8}")
    for endpoint, by_source in paths.items():
        for source in sources:
            launch, capture, credit, arrival = by_source[source]
            print(f"{endpoint[:46]:46} {source:26} {launch:8.2f} {capture:8.2f} {credit:7.2f} "
                  f"{arrival - launch:8.2f} {endpoints[endpoint][source]:>8}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    lengths = steps.add_parser("lengths")
    lengths.add_argument("def_file")
    lengths.add_argument("out_dir", type=pathlib.Path)
    fitting = steps.add_parser("fit")
    fitting.add_argument("out_dir", type=pathlib.Path)
    fitting.add_argument("--extracted", required=True)
    fitting.add_argument("--layer-rc", required=True)
    reporting = steps.add_parser("report")
    reporting.add_argument("out_dir", type=pathlib.Path)
    reporting.add_argument("--extracted", required=True)
    args = parser.parse_args()
    try:
        if args.step == "lengths":
            write_lengths(args.def_file, args.out_dir)
        elif args.step == "fit":
            fit(args.out_dir, args.extracted, args.layer_rc)
        else:
            report(args.out_dir, args.extracted)
    except (ValueError, IndexError, KeyError) as error:
        stop(f"unparsed input ({type(error).__name__}: {error})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power breakdown by group and unit."""

import argparse
import collections
import csv
import re
import sys

# Buffers and inverters that timing and design repair insert, by instance name
REPEATER_PATTERNS = [r"rebuffer\d+", r"hold\d+", r"load_slew\d+", r"max_length\d+", r"max_cap\d+",
                     r"wire\d+", r"split\d+", r"input\d+", r"output\d+"]
REPEATER_RE = re.compile(r"^(%s)$" % "|".join(REPEATER_PATTERNS))
BUFINV_RE = re.compile(r"^(BUF|INV|CKINV|HB)[A-Za-z0-9]*_ASAP7")
SEQ_RE = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"fakeregfile_64x64": {"rdata_out"},
                 "sae_tile": {"pop", "rd_busy", "res_valid", "res_row", "res_buf", "res_data", "scan_out"}}
SCAN_PINS = {"SI", "SE"}

GROUPS = ["clock network", "register clock pins", "other sequential", "combinational", "repeaters", "macros"]

ENGINE_UNITS = ["chain", "block stage", "dispatcher", "group bus register", "group bus repeaters",
                "collection stages", "tracker", "SRAMs", "reset", "error flag", "clock", "unattributed"]
TILE_UNITS = ["register file", "lane FIFOs", "MAC datapath", "accumulators", "result register",
              "group capture", "reset", "clock", "unattributed"]


def engine_port_unit(port, is_input):
    """Unit of an engine port or a tile/SRAM pin seen from the engine."""
    base = port.split("[")[0]
    if base.startswith("act_") or base == "engine_id":
        return "chain"
    if base.startswith("wgt_"):
        return "dispatcher"
    if base in ("res_valid", "res_ready", "res_data", "res_pair", "res_odd_valid", "res_job_end"):
        return "tracker"
    if base == "rst_n":
        return "reset"
    if base == "err":
        return "error flag"
    if base == "clk":
        return "clock"
    return None  # scan ports


def engine_pin_unit(cell, pin):
    if cell == "fakeregfile_64x64":
        return "tracker"
    if cell == "sae_tile":
        if pin.startswith("grp_"):
            return "group bus repeaters"
        if pin.startswith("rf_wr_"):
            return "block stage"
        if pin in ("res_ready", "res_valid", "res_row", "res_buf", "res_data"):
            return "collection stages"
        if pin in ("pop", "rd_busy"):
            return "dispatcher"
        if pin == "rst_n":
            return "reset"
        if pin == "clk":
            return "clock"
        return None
    return None


def engine_reg_unit(name):
    if name.startswith("u_chain."):
        return "chain"
    if name.startswith("u_block_stage."):
        return "block stage"
    if name.startswith("u_dispatch.grp_") or name.startswith("u_dispatch.g_half["):
        return "group bus register"
    if name.startswith("u_dispatch."):
        return "dispatcher"
    if name.startswith("g_column["):
        return "collection stages"
    if name.startswith("u_tracker."):
        return "tracker"
    if name.startswith("u_reset_sync.") or name.startswith("spine_rst_n") or name.startswith("late_rst_n"):
        return "reset"
    if name.startswith("err"):
        return "error flag"
    return None


def tile_port_unit(port, is_input):
    base = port.split("[")[0]
    if base.startswith("grp_") or base == "tile_id":
        return "group capture"
    if base.startswith("rf_wr_"):
        return "register file"
    if base in ("res_ready", "res_valid", "res_row", "res_buf", "res_data"):
        return "result register"
    if base in ("pop", "rd_busy"):
        return "MAC datapath"
    if base == "rst_n":
        return "reset"
    if base == "clk":
        return "clock"
    return None


def tile_pin_unit(cell, pin):
    return None


def tile_reg_unit(name):
    if name.startswith("u_regfile."):
        return "register file"
    if name.startswith("tile_rst_n"):
        return "reset"
    m = re.match(r"g_lane\[\d+\]\.u_lane\.([A-Za-z0-9_]+)", name)
    if not m:
        return None
    reg = m.group(1)
    if reg.startswith("fifo_") or reg in ("g_entry", "wr_pointer", "rd_pointer"):
        return "lane FIFOs"
    if reg == "accumulator":
        return "accumulators"
    if reg.startswith("res_"):
        return "result register"
    if re.match(r"l[0-3]_", reg) or reg in ("nz_index", "after_last", "pop", "rd_busy"):
        return "MAC datapath"
    return None


class Netlist:
    """One module of a structural netlist: cells, their pins' nets, ports."""

    def __init__(self, path, module):
        text = open(path).read()
        start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
        if not start:
            raise SystemExit("power: FAIL no module %s in %s" % (module, path))
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        self.inputs, self.outputs = set(), set()
        self.cells = {}  # name -> (type, {pin: [nets]})
        header = body.index(";")
        for stmt in body[header + 1:].split(";"):
            stmt = stmt.strip()
            if not stmt:
                continue
            m = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", stmt)
            if m:
                kind, name = m.group(1), m.group(5)
                if kind in ("input", "output"):
                    bits = [name] if not m.group(2) else [
                        "%s[%d]" % (name, i) for i in range(min(int(m.group(3)), int(m.group(4))),
                                                            max(int(m.group(3)), int(m.group(4))) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if stmt.startswith("assign"):
                raise SystemExit("power: FAIL assign statement in %s: %s" % (path, stmt[:80]))
            m = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", stmt, re.S)
            if not m:
                raise SystemExit("power: FAIL unparsed statement in %s: %s" % (path, stmt[:80]))
            ctype, name, conns = m.group(1), m.group(2), m.group(3)
            name = name.lstrip("\\")
            pins = {}
            for pm in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", conns):
                value = pm.group(2).strip()
                if value.startswith("{"):
                    nets = [n.strip() for n in value[1:-1].split(",")]
                else:
                    nets = [value] if value else []
                pins[pm.group(1)] = [n.lstrip("\\").strip() for n in nets if n]
            self.cells[name] = (ctype, pins)


def analyse_level(netlist, port_unit, pin_unit, reg_unit):
    """Class and unit of every cell of one level, from its connectivity."""
    drivers = {}
    loads = collections.defaultdict(list)
    for port in netlist.inputs:
        drivers[port] = ("PORT", port)
    for port in netlist.outputs:
        loads[port].append(("PORT", port))
    for name, (ctype, pins) in netlist.cells.items():
        outs = MACRO_OUTPUTS.get(ctype, CELL_OUTPUTS)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outs:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def kind(name):
        ctype = netlist.cells[name][0]
        if ctype in MACRO_OUTPUTS:
            return "macro"
        if SEQ_RE.match(ctype):
            return "seq"
        if ctype.startswith("ICG"):
            return "icg"
        if BUFINV_RE.match(ctype):
            return "bufinv"
        return "comb"

    kinds = {name: kind(name) for name in netlist.cells}

    def out_nets(name):
        ctype, pins = netlist.cells[name]
        outs = MACRO_OUTPUTS.get(ctype, CELL_OUTPUTS)
        return [n for pin, nets in pins.items() if pin in outs for n in nets]

    # Clock network: buffers, inverters and clock gates reached from clk
    clock = set()
    todo = ["clk"]
    seen = set(todo)
    while todo:
        net = todo.pop()
        for name, pin in loads[net]:
            if name == "PORT" or kinds[name] not in ("bufinv", "icg"):
                continue
            if kinds[name] == "icg" and pin != "CLK":
                continue
            clock.add(name)
            for out in out_nets(name):
                if out not in seen:
                    seen.add(out)
                    todo.append(out)

    classes = {}
    for name in netlist.cells:
        k = kinds[name]
        if name in clock or k == "icg":
            classes[name] = "clock network"
        elif k == "seq":
            classes[name] = "sequential"
        elif k == "macro":
            classes[name] = "macros"
        elif k == "bufinv" and REPEATER_RE.match(name):
            classes[name] = "repeaters"
        else:
            classes[name] = "combinational"

    units = {}
    for name, cls in classes.items():
        if cls == "clock network":
            units[name] = "clock"
        elif cls == "sequential":
            units[name] = reg_unit(name)
        elif cls == "macros" and netlist.cells[name][0] == "fakeregfile_64x64":
            units[name] = "SRAMs"

    def endpoint_unit(name, pin):
        if name == "PORT":
            return port_unit(pin, False)
        cls = classes[name]
        if cls == "sequential":
            return None if pin in SCAN_PINS or pin == "CLK" else units[name]
        if cls == "macros":
            return pin_unit(netlist.cells[name][0], pin)
        if cls == "clock network":  # clock gate enables
            return "register file" if kinds[name] == "icg" else None
        return None

    logic = {n for n, c in classes.items() if c in ("combinational", "repeaters")}

    # Forward cone: the units whose registers, macros and ports each logic cell feeds
    fwd = {}

    def forward(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in fwd:
                continue
            nxt = [l for n in out_nets(name) for l, _ in loads[n] if l != "PORT" and l in logic and l not in fwd]
            if not done and nxt:
                stack.append((name, True))
                stack.extend((l, False) for l in nxt)
                continue
            acc = set()
            for n in out_nets(name):
                for l, pin in loads[n]:
                    if l != "PORT" and l in logic:
                        acc |= fwd.get(l, set())
                    else:
                        u = endpoint_unit(l, pin)
                        if u:
                            acc.add(u)
            fwd[name] = frozenset(acc)

    # Backward cone: the units whose registers, macros and ports drive each logic cell
    bwd = {}

    def source_unit(name, pin):
        if name == "PORT":
            return port_unit(pin, True)
        cls = classes[name]
        if cls == "sequential":
            return units[name]
        if cls == "macros":
            return pin_unit(netlist.cells[name][0], pin) or ("tracker" if netlist.cells[name][0] == "fakeregfile_64x64" else None)
        return None

    def in_nets(name):
        ctype, pins = netlist.cells[name]
        outs = MACRO_OUTPUTS.get(ctype, CELL_OUTPUTS)
        return [n for pin, nets in pins.items() if pin not in outs for n in nets]

    def backward(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in bwd:
                continue
            prv = [drivers[n][0] for n in in_nets(name) if n in drivers and drivers[n][0] != "PORT"
                   and drivers[n][0] in logic and drivers[n][0] not in bwd]
            if not done and prv:
                stack.append((name, True))
                stack.extend((p, False) for p in prv)
                continue
            acc = set()
            for n in in_nets(name):
                if n not in drivers:
                    continue
                d, pin = drivers[n]
                if d != "PORT" and d in logic:
                    acc |= bwd.get(d, set())
                else:
                    u = source_unit(d, pin)
                    if u:
                        acc.add(u)
            bwd[name] = frozenset(acc)

    shared = 0
    for name in sorted(logic):
        if classes[name] != "combinational":
            continue
        forward(name)
        backward(name)
        f, b = fwd[name], bwd[name]
        if "lane FIFOs" in f and b and b <= {"group capture"}:
            units[name] = "group capture"
        elif f == {"group bus repeaters"}:
            # the group bus register's own output inverters
            units[name] = "group bus register"
        elif len(f) == 1:
            units[name] = next(iter(f))
        elif len(f) > 1:
            both = f & b
            shared += 1
            units[name] = sorted(both)[0] if both else sorted(f)[0]
        elif len(b) == 1:
            units[name] = next(iter(b))
        else:
            units[name] = None

    # Repeaters: the unit of the first driver upstream that is not a repeater
    group_bus_source = {}
    for name in sorted(logic):
        if classes[name] != "repeaters":
            continue
        cur = name
        unit = None
        for _ in range(1000):
            ins = [n for n in in_nets(cur) if n in drivers]
            if not ins:
                break
            d, pin = drivers[ins[0]]
            if d == "PORT":
                unit = port_unit(pin, True)
                break
            if classes[d] == "repeaters":
                cur = d
                continue
            if classes[d] == "sequential":
                unit = units[d]
                if unit == "group bus register":
                    unit = "group bus repeaters"
                    group_bus_source[name] = d
            elif classes[d] == "macros":
                unit = source_unit(d, pin)
            else:
                unit = units.get(d)
                if unit == "group bus register":
                    unit = "group bus repeaters"
            break
        units[name] = unit
    return classes, units, shared


def read_power(path):
    rows = {}
    try:
        with open(path) as f:
            for row in csv.DictReader(f):
                rows[row["instance"]] = tuple(float(row[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w"))
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit("power: FAIL cannot read %s: %s" % (path, error))
    if not rows:
        raise SystemExit("power: FAIL no rows in %s" % path)
    return rows


def report_total(path):
    for line in open(path):
        if line.startswith("Total"):
            return float(line.split()[4])
    raise SystemExit("power: FAIL no Total line in %s" % path)


def mw(watts):
    return watts * 1e3


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--engine-netlist", required=True)
    ap.add_argument("--tile-netlist", required=True)
    ap.add_argument("--power-dir", required=True)
    ap.add_argument("--min-annotated", type=float, default=0.99)
    ap.add_argument("--signoff-mw", type=float, default=136.7)
    args = ap.parse_args()
    out = args.power_dir

    power = read_power(out + "/instances.csv")
    clock_only = read_power(out + "/clock_only.csv")
    total_w = report_total(out + "/report_power.txt")

    # Annotation: pins whose activity the file gave, constants, and clock pins
    # whose activity is the clock's own (the clock net has no other source)
    ann = {}
    for line in open(out + "/annotation.txt"):
        parts = line.split()
        if len(parts) == 2:
            ann[parts[0]] = int(parts[1])
    pins = sum(ann.values())
    from_file = sum(ann.get(k, 0) for k in ("saif", "vcd", "user"))
    accepted = from_file + ann.get("constant", 0) + ann.get("clock", 0)
    share = accepted / pins if pins else 0.0
    if share < args.min_annotated or not from_file:
        raise SystemExit("power: FAIL only %.2f%% of cell pins annotated from the activity file (%s)"
                         % (100 * share, ", ".join("%s %d" % kv for kv in sorted(ann.items()))))
    annotation_line = "cell pins %d: %s; accepted %.3f%%" % (
        pins, ", ".join("%s %d" % kv for kv in sorted(ann.items())), 100 * share)

    engine = Netlist(args.engine_netlist, "sae_engine")
    tile = Netlist(args.tile_netlist, "sae_tile")
    e_cls, e_unit, e_shared = analyse_level(engine, engine_port_unit, engine_pin_unit, engine_reg_unit)
    t_cls, t_unit, t_shared = analyse_level(tile, tile_port_unit, tile_pin_unit, tile_reg_unit)

    levels = {"engine": collections.defaultdict(float), "tiles": collections.defaultdict(float)}
    by_group = {"engine": collections.defaultdict(float), "tiles": collections.defaultdict(float)}
    by_unit = {"engine": collections.defaultdict(float), "tiles": collections.defaultdict(float)}
    unit_group = {"engine": collections.defaultdict(float), "tiles": collections.defaultdict(float)}
    unattributed = {"engine": [0, 0.0], "tiles": [0, 0.0]}
    per_tile = collections.defaultdict(float)
    missing = []
    attributed_rows = []
    for inst, (internal, switching, leakage, total) in power.items():
        if "/" in inst:
            top, local = inst.split("/", 1)
            level, cls_map, unit_map = "tiles", t_cls, t_unit
            per_tile[top] += total
        else:
            local, level, cls_map, unit_map = inst, "engine", e_cls, e_unit
        if local not in cls_map:
            missing.append(inst)
            continue
        cls = cls_map[local]
        if cls == "sequential":
            clk_part = clock_only[inst][0] if inst in clock_only else None
            if clk_part is None:
                raise SystemExit("power: FAIL register %s has no clock-only power" % inst)
            clk_part = min(clk_part, total)
            parts = [("register clock pins", clk_part), ("other sequential", total - clk_part)]
        else:
            parts = [(cls, total)]
        unit = unit_map.get(local) or "unattributed"
        if unit == "unattributed":
            unattributed[level][0] += 1
            unattributed[level][1] += total
        for group, value in parts:
            by_group[level][group] += value
            unit_group[level][(unit, group)] += value
        by_unit[level][unit] += total
        levels[level]["internal"] += internal
        levels[level]["switching"] += switching
        levels[level]["leakage"] += leakage
        levels[level]["total"] += total
        attributed_rows.append((inst, level, cls, unit, total))
    if missing:
        raise SystemExit("power: FAIL %d instances of the power table are not in the netlists (%s ...)"
                         % (len(missing), missing[0]))

    grand = levels["engine"]["total"] + levels["tiles"]["total"]
    if abs(grand - total_w) > 1e-3 * total_w:
        raise SystemExit("power: FAIL instances add up to %.4f mW, report_power says %.4f mW" % (mw(grand), mw(total_w)))
    for level in ("engine", "tiles"):
        for table in (by_group[level], by_unit[level]):
            if abs(sum(table.values()) - levels[level]["total"]) > 1e-6 * max(grand, 1e-9):
                raise SystemExit("power: FAIL %s table adds up to %.4f mW, not %.4f mW"
                                 % (level, mw(sum(table.values())), mw(levels[level]["total"])))
    if len(per_tile) != 16:
        raise SystemExit("power: FAIL %d tiles in the power table, expected 16" % len(per_tile))

    def write(name, header, rows):
        with open("%s/%s" % (out, name), "w", newline="") as f:
            w = csv.writer(f)
            w.writerow(header)
            w.writerows(rows)

    n_tiles = len(per_tile)
    for level, units in (("engine", ENGINE_UNITS), ("tiles", TILE_UNITS)):
        lt = levels[level]["total"]
        scale = 1.0 if level == "engine" else 1.0 / n_tiles
        rows = [(g, "%.4f" % mw(by_group[level][g]), "%.4f" % mw(by_group[level][g] * scale),
                 "%.1f" % (100 * by_group[level][g] / lt)) for g in GROUPS]
        rows.append(("total", "%.4f" % mw(lt), "%.4f" % mw(lt * scale), "100.0"))
        write("%s_groups.csv" % level, ["group", "mW", "mW_per_tile" if level == "tiles" else "mW_level", "percent"], rows)
        rows = []
        for u in units:
            row = [u, "%.4f" % mw(by_unit[level][u]), "%.4f" % mw(by_unit[level][u] * scale),
                   "%.1f" % (100 * by_unit[level][u] / lt)]
            row += ["%.4f" % mw(unit_group[level][(u, g)] * scale) for g in GROUPS]
            rows.append(row)
        rows.append(["total", "%.4f" % mw(lt), "%.4f" % mw(lt * scale), "100.0"]
                    + ["%.4f" % mw(by_group[level][g] * scale) for g in GROUPS])
        write("%s_units.csv" % level, ["unit", "mW", "mW_per_tile" if level == "tiles" else "mW_level", "percent"]
              + ["%s_mW%s" % (g.replace(" ", "_"), "_per_tile" if level == "tiles" else "") for g in GROUPS], rows)
    write("tile_totals.csv", ["tile", "mW"],
          [(t, "%.4f" % mw(per_tile[t])) for t in sorted(per_tile, key=lambda s: int(s.split("_")[-1]))])
    write("attribution.csv", ["instance", "level", "class", "unit", "total_w"],
          [(i, l, c, u, "%.6e" % p) for i, l, c, u, p in attributed_rows])

    lines = [
        "power: workload activity, SS corner, flat engine and 16 tiles",
        annotation_line,
        "total %.2f mW (report_power %.2f mW): engine level %.2f mW, 16 tiles %.2f mW (%.3f mW each on average, %.3f to %.3f)"
        % (mw(grand), mw(total_w), mw(levels["engine"]["total"]), mw(levels["tiles"]["total"]),
           mw(levels["tiles"]["total"] / n_tiles), mw(min(per_tile.values())), mw(max(per_tile.values()))),
        "engine level internal %.2f, switching %.2f, leakage %.2f mW" % tuple(
            mw(levels["engine"][k]) for k in ("internal", "switching", "leakage")),
        "tiles internal %.2f, switching %.2f, leakage %.2f mW" % tuple(
            mw(levels["tiles"][k]) for k in ("internal", "switching", "leakage")),
        "repeater name patterns: %s" % ", ".join(REPEATER_PATTERNS),
        "unattributed: engine %d instances %.4f mW; tile (all 16) %d instances %.4f mW"
        % (unattributed["engine"][0], mw(unattributed["engine"][1]), unattributed["tiles"][0], mw(unattributed["tiles"][1])),
        "logic cells feeding several units (attributed by rule): engine %d, tile %d (per tile netlist)" % (e_shared, t_shared),
    ]
    for level in ("engine", "tiles"):
        scale = 1.0 if level == "engine" else 1.0 / n_tiles
        what = "engine level" if level == "engine" else "per tile"
        lines.append("%s by group (mW): %s" % (what, ", ".join("%s %.3f" % (g, mw(by_group[level][g] * scale)) for g in GROUPS)))
        units = ENGINE_UNITS if level == "engine" else TILE_UNITS
        lines.append("%s by unit (mW): %s" % (what, ", ".join("%s %.3f" % (u, mw(by_unit[level][u] * scale)) for u in units)))
    sram = by_group["engine"]["macros"]
    lines += [
        "against sign-off: %.2f mW here, %.2f mW sign-off (%+.2f mW, %+.1f%%)"
        % (mw(grand), args.signoff_mw, mw(grand) - args.signoff_mw, 100 * (mw(grand) - args.signoff_mw) / args.signoff_mw),
        "  engine level with its four SRAMs %.2f mW (sign-off 61.9), SRAMs alone %.2f mW; tiles %.3f mW each, %.2f mW for 16"
        " (sign-off 4.17 each from the tile's own run, 66.7); no SRAM adder here (sign-off adds 2 mW each, 8 mW);"
        " with that adder this run would read %.2f mW"
        % (mw(levels["engine"]["total"]), mw(sram), mw(levels["tiles"]["total"] / n_tiles), mw(levels["tiles"]["total"]),
           mw(grand) + 8.0),
    ]
    with open(out + "/power_summary.txt", "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("power: breakdown PASS")


if __name__ == "__main__":
    main()

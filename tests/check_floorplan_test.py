#!/usr/bin/env python3
# Floorplan check on good and broken layouts

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(PLATFORM, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef")]

DBU = 1000
TILE_W, TILE_H = 10800, 16200
DIE_W = 70 * 1728
DIE_H = 149 * 540
M7_OFFSET, M7_PITCH = 16, 64


def um(value):
    return round(value * DBU)


def free_tracks(start, stop):
    track = (start - M7_OFFSET + M7_PITCH - 1) // M7_PITCH
    while M7_OFFSET + track * M7_PITCH < stop:
        if track % 3 != 2:
            yield M7_OFFSET + track * M7_PITCH
        track += 1


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def tile_lef():
    pins = [("clk", "INPUT")] + [(f"scan_in[{i}]", "INPUT") for i in range(3)] + [(f"scan_out[{i}]", "OUTPUT") for i in range(3)]
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO sae_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
            f"  SIZE {TILE_W / DBU} BY {TILE_H / DBU} ;"]
    for index, (name, direction) in enumerate(pins):
        x = 1.0 + index * 0.48
        text += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER M5 ;",
                 f"        RECT {x:.3f} 0.000 {x + 0.024:.3f} 0.500 ;", "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 6.0), ("VSS", "GROUND", 8.0)):
        text += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;",
                 f"        RECT {x} 1.0 {x + 0.12} 15.0 ;", "    END", f"  END {name}"]
    text += ["  OBS", "    LAYER M4 ;", f"      RECT 0 1.0 {TILE_W / DBU} {TILE_H / DBU} ;", "  END", "END sae_tile", "END LIBRARY", ""]
    return "\n".join(text)


def engine_def():
    components = []
    column_pitch = TILE_W + 4320
    x0 = (DIE_W - 8 * TILE_W - 7 * 4320) // 2
    for tile in range(16):
        x = x0 + (tile % 8) * column_pitch
        if tile < 8:
            components.append(f"- u_tile_{tile} sae_tile + FIXED ( {x} 5400 ) FS")
        else:
            components.append(f"- u_tile_{tile} sae_tile + FIXED ( {x} {DIE_H - 5400 - TILE_H} ) N")
    for index in range(4):
        components.append(f"- u_sram_{index} fakeregfile_64x64 + FIXED ( {30000 + index * 14000} 26460 ) N")
    nets = []
    for chain in range(48, 56):
        first, second = f"u_flop_{chain}_0", f"u_flop_{chain}_1"
        components.append(f"- {first} SDFHx1_ASAP7_75t_L + PLACED ( {20000 + chain * 1000} 40000 ) N")
        components.append(f"- {second} SDFHx1_ASAP7_75t_L + PLACED ( {20000 + chain * 1000} 41080 ) N")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) + USE SIGNAL")
        nets.append(f"- chain_{chain}_0 ( {first} QN ) ( {second} SI ) + USE SIGNAL")
        nets.append(f"- scan_out[{chain}] ( {second} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL")
    for chain in range(48):
        tile, port = divmod(chain, 3)
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( u_tile_{tile} scan_in[{port}] ) + USE SIGNAL")
        nets.append(f"- scan_out[{chain}] ( u_tile_{tile} scan_out[{port}] ) ( PIN scan_out[{chain}] ) + USE SIGNAL")
    nets.append("- wgt_valid ( PIN wgt_valid ) + USE SIGNAL\n  + ROUTED M7 ( 60112 1000 ) ( 60112 2000 )")

    pins = []
    centre = DIE_W // 2
    clock_x = min(free_tracks(centre - 100, centre + 100), key=lambda x: abs(x - centre))
    pins.append(("clk", "INPUT", "M7", clock_x, 192, 32, 384))
    south = bits("wgt_valid", 1) + bits("wgt_ready", 1) + bits("wgt_data", 512) + bits("rst_n", 1) \
        + bits("engine_id", 6) + bits("scan_en", 1) + bits("scan_in", 56)
    north = bits("res_valid", 1) + bits("res_ready", 1) + bits("res_data", 256) + bits("res_pair", 9) \
        + bits("res_odd_valid", 1) + bits("res_job_end", 1) + bits("err", 1) + bits("scan_out", 56)
    for names, y in ((south, 192), (north, DIE_H - 192)):
        slots = [x for x in free_tracks(2000, DIE_W - 2000) if x != clock_x]
        for name, x in zip(names, slots):
            pins.append((name, "OUTPUT" if name in ("wgt_ready",) or y > DIE_H // 2 and name != "res_ready" else "INPUT",
                         "M7", x, y, 32, 384))
    west = bits("act_in_valid", 1) + bits("act_in_cfg", 1) + bits("act_in_first", 1) + bits("act_in_data", 256)
    east = [name.replace("act_in_", "act_out_") for name in west]
    y = 16 + 64 * ((DIE_H // 2 - 259 * 64) // 64)
    for west_name, east_name in zip(west, east):
        pins.append((west_name, "INPUT", "M6", 192, y, 384, 32))
        pins.append((east_name, "OUTPUT", "M6", DIE_W - 192, y, 384, 32))
        y += 128
    pin_text = []
    for name, direction, layer, x, y, width, height in pins:
        pin_text.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n  + PORT\n"
                        f"  + LAYER {layer} ( {-width // 2} {-height // 2} ) ( {width // 2} {height // 2} )\n"
                        f"  + FIXED ( {x} {y} ) N")
    for name, use, x in (("VDD", "POWER", 20000), ("VSS", "GROUND", 30000)):
        pin_text.append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n  + PORT\n"
                        f"  + LAYER M9 ( -800 {-DIE_H // 2} ) ( 800 {DIE_H // 2} )\n  + FIXED ( {x} {DIE_H // 2} ) N")
    specials = []
    for name, use, x in (("VDD", "POWER", 16 + 64 * 300), ("VSS", "GROUND", 16 + 64 * 301)):
        specials.append(f"- {name} ( * {name} ) + USE {use}\n  + ROUTED M7 32 + SHAPE STRIPE ( {x} 5400 ) ( {x} {DIE_H - 5400} )\n"
                        f"    NEW M9 1600 + SHAPE STRIPE ( {x + 2000} 0 ) ( {x + 2000} {DIE_H} )")
    tracks = [f"TRACKS X 16 DO {DIE_W // 192} STEP 192 LAYER M7 ;", f"TRACKS X 80 DO {DIE_W // 192} STEP 192 LAYER M7 ;"]
    return "\n".join(
        ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sae_engine ;", f"UNITS DISTANCE MICRONS {DBU} ;",
         f"DIEAREA ( 0 0 ) ( {DIE_W} {DIE_H} ) ;"] + tracks
        + [f"COMPONENTS {len(components)} ;"] + [c + " ;" for c in components] + ["END COMPONENTS",
           f"PINS {len(pin_text)} ;"] + [p + " ;" for p in pin_text] + ["END PINS",
           f"SPECIALNETS {len(specials)} ;"] + [s + " ;" for s in specials] + ["END SPECIALNETS",
           f"NETS {len(nets)} ;"] + [n + " ;" for n in nets] + ["END NETS", "END DESIGN", ""])


def cell_area(name):
    with open(LEFS[1]) as handle:
        text = handle.read()
    size = re.search(rf"^MACRO {name}\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M)
    return float(size.group(1)) * float(size.group(2))


def tile_def(rows=10):
    # 200 sites of 0.054 x 0.27 um a row, 58% filled by six scan flops and buffers
    core = rows * 200 * 54 * 270 / 1e6
    components, nets, pins = [], [], []
    flop_area, buffer_area = cell_area("SDFHx1_ASAP7_75t_L"), cell_area("BUFx2_ASAP7_75t_L")
    buffers = round((0.58 * 10 * 200 * 54 * 270 / 1e6 - 6 * flop_area) / buffer_area)
    for index in range(buffers):
        components.append(f"- u_buf_{index} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N")
    for chain in range(3):
        first, second = f"u_flop_{chain}_0", f"u_flop_{chain}_1"
        components.append(f"- {first} SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N")
        components.append(f"- {second} SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) + USE SIGNAL")
        nets.append(f"- link_{chain} ( {first} QN ) ( {second} SI ) + USE SIGNAL")
        nets.append(f"- scan_out[{chain}] ( {second} QN ) ( PIN scan_out[{chain}] ) + USE SIGNAL")
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            pins.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n  + PORT\n  + LAYER M5 ( -12 0 ) ( 12 500 )\n"
                        f"  + FIXED ( {1000 + 480 * len(pins)} 0 ) N")
    row_text = [f"ROW ROW_{row} asap7sc7p5t 0 {540 + row * 270} {'N' if row % 2 == 0 else 'FS'} DO 200 BY 1 STEP 54 0 ;"
                for row in range(rows)]
    return "\n".join(
        ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN sae_tile ;", f"UNITS DISTANCE MICRONS {DBU} ;",
         f"DIEAREA ( 0 0 ) ( {TILE_W} {TILE_H} ) ;"] + row_text
        + [f"COMPONENTS {len(components)} ;"] + [c + " ;" for c in components] + ["END COMPONENTS",
           f"PINS {len(pins)} ;"] + [p + " ;" for p in pins] + ["END PINS",
           f"NETS {len(nets)} ;"] + [n + " ;" for n in nets] + ["END NETS", "END DESIGN", ""]), core


def engine_abstract(m7_boxes):
    width, height = DIE_W / DBU, DIE_H / DBU
    text = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO sae_engine", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
            f"  SIZE {width} BY {height} ;", "  PIN wgt_data[7]", "    DIRECTION INPUT ;", "    PORT", "      LAYER M7 ;",
            f"        RECT {(16 + 64 * 3 - 16) / DBU:.3f} 0.000 {(16 + 64 * 3 + 16) / DBU:.3f} 0.384 ;", "    END",
            "  END wgt_data[7]", "  OBS", "    LAYER M6 ;", f"      RECT 0 0 {width} {height} ;", "    LAYER M7 ;"]
    text += [f"      RECT {x1 / DBU:.3f} {y1 / DBU:.3f} {x2 / DBU:.3f} {y2 / DBU:.3f} ;" for x1, y1, x2, y2 in m7_boxes]
    return "\n".join(text + ["  END", "END sae_engine", "END LIBRARY", ""])


# The strap on track 300 and a wire on track 301, both free tracks
GOOD_ABSTRACT = engine_abstract([(16 + 64 * 300 - 16, 5400, 16 + 64 * 300 + 16, DIE_H - 5400),
                                 (16 + 64 * 301 - 16, 1000, 16 + 64 * 301 + 16, 2000)])


def run(folder, engine, tile, engine_settings=None, abstract=GOOD_ABSTRACT):
    paths = {}
    for name, text in (("engine.def", engine), ("tile.def", tile), ("sae_tile.lef", tile_lef()),
                       ("sae_engine.lef", abstract)):
        paths[name] = os.path.join(folder, name)
        with open(paths[name], "w") as handle:
            handle.write(text)
    settings = os.path.join(ROOT, "flow", "sae_engine", "setup.tcl")
    if engine_settings is not None:
        settings = os.path.join(folder, "engine_settings.tcl")
        with open(settings, "w") as handle:
            handle.write(engine_settings)
    command = [sys.executable, CHECK, "--engine-def", paths["engine.def"], "--tile-def", paths["tile.def"],
               "--engine-settings", settings, "--tile-settings", os.path.join(ROOT, "flow", "sae_tile", "setup.tcl")]
    for lef in LEFS + [paths["sae_tile.lef"]]:
        command += ["--lef", lef]
    command += ["--abstract", paths["sae_engine.lef"]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    good_engine = engine_def()
    good_tile, _ = tile_def()
    with open(os.path.join(ROOT, "flow", "sae_engine", "setup.tcl")) as handle:
        good_settings = handle.read()
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(folder, good_engine, good_tile)
        if code != 0:
            print(output)
            print("test: the good layout fails")
            return 1
        print("test: the good layout passes", flush=True)

        def tile_line(name):
            return re.search(rf"^- {name} sae_tile[^\n]*", good_engine, re.M).group(0)

        def move_pin(name, old, new):
            pattern = rf"(- {re.escape(name)} \+ NET[^;]*?\+ FIXED \( )(\d+) (\d+)"
            match = re.search(pattern, good_engine)
            x, y = int(match.group(2)), int(match.group(3))
            return good_engine.replace(match.group(0), match.group(1) + f"{x + new[0]} {y + new[1]}", 1)

        cases = [
            ("outline", good_engine.replace(f"( {DIE_W} {DIE_H} )", f"( {DIE_W + 100} {DIE_H} )"), good_tile, None),
            ("macro count", good_engine.replace("- u_sram_3 ", "- u_spare_3 ").replace(
                "u_spare_3 fakeregfile_64x64", "u_spare_3 BUFx2_ASAP7_75t_L"), good_tile, None),
            ("tile orientation", good_engine.replace(tile_line("u_tile_9"), tile_line("u_tile_9").replace(" N", " FS")), good_tile, None),
            ("SRAM orientation", good_engine.replace("- u_sram_2 fakeregfile_64x64 + FIXED ( 58000 26460 ) N",
                                                     "- u_sram_2 fakeregfile_64x64 + FIXED ( 58000 26460 ) FN"), good_tile, None),
            ("channels", good_engine.replace(tile_line("u_tile_7"), re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 9000} ",
                                                                            tile_line("u_tile_7"))), good_tile, None),
            ("pin sides", move_pin("err", None, (0, -(DIE_H - 384))), good_tile, None),
            ("pin layers", re.sub(r"(- wgt_data\[7\] \+ NET[^;]*?LAYER )M7", r"\1M6", good_engine), good_tile, None),
            ("clock pin", move_pin("clk", None, (-5000, 0)), good_tile, None),
            ("east-west pin match", move_pin("act_out_data[3]", None, (0, 64)), good_tile, None),
            ("layer settings", None, good_tile, good_settings.replace("set signal_layer_max M7", "set signal_layer_max M8")),
            ("engine routing layers", good_engine.replace("+ ROUTED M7 ( 60112 1000 ) ( 60112 2000 )",
                                                          "+ ROUTED M8 ( 60112 1000 ) ( 60112 2000 )"), good_tile, None),
            ("tile routing layers", good_engine, good_tile.replace("- link_0 ( u_flop_0_0 QN ) ( u_flop_0_1 SI ) + USE SIGNAL",
                                                                  "- link_0 ( u_flop_0_0 QN ) ( u_flop_0_1 SI ) + USE SIGNAL\n  + ROUTED M6 ( 1000 1000 ) ( 3000 1000 )"), None),
            ("M7 reservation", good_engine.replace("+ ROUTED M7 ( 60112 1000 ) ( 60112 2000 )",
                                                   "+ ROUTED M7 ( 60048 1000 ) ( 60048 2000 )"), good_tile, None),
            ("tile utilization", good_engine, tile_def(rows=14)[0], None),
            ("SLVT share", good_engine, good_tile.replace("BUFx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_SL"), None),
            ("tile scan chains", good_engine, good_tile.replace("( u_flop_1_0 QN ) ( u_flop_1_1 SI )", "( u_flop_1_0 QN )"), None),
            ("engine scan chains", good_engine.replace("( u_flop_52_0 QN ) ( u_flop_52_1 SI )", "( u_flop_52_0 QN )"), good_tile, None),
            ("input", good_engine.replace("DIEAREA", "DIE"), good_tile, None),
            ("abstract M7 reservation", good_engine, good_tile, None),
            ("abstract M7 reservation", good_engine, good_tile, None),
        ]
        # One box over every M7 shape, as a bloated abstract writes it, and a
        # wire one track short of a reserved track's spacing
        abstracts = {len(cases) - 2: engine_abstract([(128, 0, DIE_W - 128, DIE_H)]),
                     len(cases) - 1: engine_abstract([(16 + 64 * 300 - 16, 5400, 16 + 64 * 300 + 16, DIE_H - 5400),
                                                      (16 + 64 * 301 - 16 + 8, 1000, 16 + 64 * 301 + 16 + 8, 2000)])}
        for index, (rule, engine, tile, settings) in enumerate(cases):
            code, output = run(folder, engine if engine is not None else good_engine, tile, settings,
                               abstracts.get(index, GOOD_ABSTRACT))
            failed = code != 0 and re.search(rf"^FAIL {re.escape(rule)}:", output, re.M)
            others = [line for line in output.splitlines() if line.startswith("FAIL") and not line.startswith(f"FAIL {rule}:")]
            if failed:
                print(f"test: {rule} fails on its bad input as it should"
                      + (f" (also {len(others)} other rule(s))" if others else ""), flush=True)
            else:
                failures += 1
                print(f"test: {rule} was not caught\n{output}", flush=True)
    print(f"test: {failures} case(s) missed" if failures else "test: every rule fails on its bad input")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes a small base and ECO layout pair for the ECO check, clean or with one fault per check item.

The pair is generated into the build folder by 'make check-eco-bad', and nothing it writes is committed.
"""

import argparse
import os

DIE = (0, 0, 264330, 166320)
PERIOD = 943.4
SAMPLE_PINS = [f"smp_data[{bit}]" for bit in range(31, -1, -1)] + ["smp_valid", "smp_ready"]
MACROS = {
    "u_work_b3.u_macro": ("fakeram_256x64", 133760, 2184, "FS"),
    "u_outgoing1.u_macro": ("fakeram_256x64", 245450, 122160, "N"),
}


def write_def(path, components, pins):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN ittiri_cfr ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, (master, status, x, y, orient) in components.items():
            out.write(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, (layer, x, y) in pins.items():
            box = "( -12 -42 ) ( 12 42 )" if layer == "M5" else "( -42 -12 ) ( 42 12 )"
            out.write(f"    - {name} + NET {name} + DIRECTION OUTPUT + USE SIGNAL\n      + PORT\n"
                      f"        + LAYER {layer} {box}\n        + FIXED ( {x} {y} ) N ;\n")
        out.write("END PINS\nEND DESIGN\n")


def paths_report(share):
    delay = share * PERIOD
    required = PERIOD + 268.1 - 28.3 - delay
    return f"""Startpoint: u_output.smp_data[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: smp_data[9] (output port clocked by clk)
Path Group: clk
Path Type: max

   0.0    0.0   clock clk (rise edge)
         420.0   data arrival time

 {PERIOD:.1f}  {PERIOD:.1f}   clock clk (rise edge)
 -{delay:.1f}  {required:.1f}   output external delay
         {required:.1f}   data required time

Startpoint: smp_ready (input port clocked by clk)
Endpoint: u_output.smp_data[1]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

   0.0    0.0   clock clk (rise edge)
 {delay:.1f}  {delay + 320.6:.1f} v input external delay
         1100.0   data arrival time

 {PERIOD:.1f}  {PERIOD:.1f}   clock clk (rise edge)
         1167.5   data required time
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--faults", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    faults = args.faults

    # Base: the sample pins on the east edge, their port cells beside them
    base_cells = {name: (master, "FIXED", x, y, orient) for name, (master, x, y, orient) in MACROS.items()}
    for index in range(200):
        base_cells[f"logic_{index}"] = ("BUFx2_ASAP7_75t_R", "PLACED", 100000 + 540 * (index % 100), 60000 + 270 * (index // 100), "N")
    for index, name in enumerate(SAMPLE_PINS):
        base_cells[f"port_{index}"] = ("BUFx2_ASAP7_75t_R", "PLACED", 259000, 30240 + 1008 * index, "N")
        base_cells[f"FILLER_{index}"] = ("FILLER_ASAP7_75t_R", "PLACED", 258000, 30240 + 1008 * index, "N")
    base_pins = {name: ("M4", 264288, 30252 + 1008 * index) for index, name in enumerate(SAMPLE_PINS)}
    base_pins["clk"] = ("M5", 127020, 166278)

    # ECO: the sample pins on the south edge's east half, west to east, port cells moved to them
    eco_cells = dict(base_cells)
    eco_pins = dict(base_pins)
    for index, name in enumerate(SAMPLE_PINS):
        x = 219084 + 1200 * index
        eco_pins[name] = ("M5", x, 42)
        eco_cells[f"port_{index}"] = ("BUFx2_ASAP7_75t_R", "PLACED", x - 162, 2160, "N")
        eco_cells[f"FILLER_{index}"] = ("FILLER_ASAP7_75t_L", "PLACED", 258000, 30240 + 1008 * index, "N")
    share = 0.52
    sdc_order = ["share", "constraints/func.sdc"]

    if faults:
        for index in range(1500):
            eco_cells[f"eco_extra_{index}"] = ("BUFx2_ASAP7_75t_R", "PLACED", 150000 + 270 * (index % 200), 80000 + 270 * (index // 200), "N")
        eco_pins["smp_data[20]"] = ("M5", 200004, 166278)
        third, fourth = eco_pins["smp_data[3]"], eco_pins["smp_data[4]"]
        eco_pins["smp_data[3]"], eco_pins["smp_data[4]"] = fourth, third
        eco_pins["clk"] = ("M5", 128028, 166278)
        layer, x, y = eco_pins["smp_ready"]
        eco_pins["smp_ready"] = (layer, x + 96, y)
        master, status, x, y, orient = eco_cells["u_work_b3.u_macro"]
        eco_cells["u_work_b3.u_macro"] = (master, status, x + 2000, y, orient)
        share = 0.40
        sdc_order = ["constraints/func.sdc", "share"]

    write_def(os.path.join(args.output, "base.def"), base_cells, base_pins)
    write_def(os.path.join(args.output, "eco.def"), eco_cells, eco_pins)
    share_path = os.path.join(args.output, "share.sdc")
    with open(share_path, "w") as out:
        out.write(f"set ::sample_share {share:.2f}\n")
    with open(os.path.join(args.output, "eco.toml"), "w") as out:
        files = ", ".join(f'"{share_path}"' if path == "share" else f'"{path}"' for path in sdc_order)
        out.write(f'[[mode]]\nname = "func"\nsdc = [{files}]\n\n[[macro]]\nname = "fakeram_256x64"\n')
    with open(os.path.join(args.output, "paths.rpt"), "w") as out:
        out.write(paths_report(share))
    with open(os.path.join(args.output, "macros.lef"), "w") as out:
        out.write("MACRO fakeram_256x64\n  CLASS BLOCK ;\n  SIZE 16.720 BY 42.000 ;\nEND fakeram_256x64\n")


if __name__ == "__main__":
    main()

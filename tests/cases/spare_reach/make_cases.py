#!/usr/bin/env python3
# Writes the spare_reach DEF cases once; the DEFs are kept as files.
import copy
import sys
from pathlib import Path

MIX = [("sdfrbpq_1", 1), ("mux2_1", 2), ("xnor2_1", 2), ("nand2_1", 1), ("nor2_1", 1), ("a21oi_1", 1),
       ("inv_2", 1), ("buf_4", 1), ("dlygate4sd3_1", 1)]
TIE_FANOUT = 8
WIDTH = {"sdfrbpq_1": 16800, "mux2_1": 4800, "xnor2_1": 3840, "nand2_1": 1920, "nor2_1": 1920, "a21oi_1": 2400,
         "inv_2": 1920, "buf_4": 3840, "dlygate4sd3_1": 4320, "tiehi": 1920, "tielo": 1920}
INPUTS = {"sdfrbpq_1": ["CLK", "RESET_B", "SCD", "D", "SCE"], "mux2_1": ["A0", "A1", "S"], "xnor2_1": ["A", "B"],
          "nand2_1": ["A", "B"], "nor2_1": ["A", "B"], "a21oi_1": ["A1", "A2", "B1"], "inv_2": ["A"],
          "buf_4": ["A"], "dlygate4sd3_1": ["A"]}
ROW = 3780
ORIGINS = {0: (96000, 37800), 1: (355200, 37800), 2: (225600, 7560)}


def island(number):
    x0, y0 = ORIGINS[number]
    comps, hi, lo, nets = [], [], [], []
    for cell, count in MIX:
        for k in range(count):
            name = f"spare_i{number}_{cell}_{k}"
            for pin in INPUTS[cell]:
                (hi if pin == "RESET_B" or cell == "nand2_1" else lo).append((name, pin))
    ties = []
    for kind, pins, output in (("tiehi", hi, "L_HI"), ("tielo", lo, "L_LO")):
        for k in range(0, len(pins), TIE_FANOUT):
            name = f"spare_i{number}_{kind}_{k // TIE_FANOUT}"
            ties.append((kind, k // TIE_FANOUT))
            nets.append({"name": f"{name}_net", "pins": [(name, output)] + pins[k:k + TIE_FANOUT]})
    row_a = [("sdfrbpq_1", 0), ("mux2_1", 0), ("mux2_1", 1), ("xnor2_1", 0), ("xnor2_1", 1)]
    row_b = [(cell, k) for cell, count in MIX[3:] for k in range(count)] + ties
    for row, cells, orient in ((0, row_a, "N"), (1, row_b, "FS")):
        x = x0
        for cell, k in cells:
            name = f"spare_i{number}_{cell}_{k}"
            comps.append({"name": name, "master": "sg13g2_" + cell, "place": ("PLACED", x, y0 + row * ROW, orient)})
            x += WIDTH[cell]
    nets.append({"name": f"spare_i{number}_inv_2_0_y", "pins": [(f"spare_i{number}_inv_2_0", "Y")]})
    return comps, nets


def base(islands=(0, 1)):
    comps = [
        {"name": "u_inv0", "master": "sg13g2_inv_1", "place": ("PLACED", 28800, 11340, "FS")},
        {"name": "u_nand0", "master": "sg13g2_nand2_1", "place": ("PLACED", 228000, 45360, "N")},
        {"name": "u_buf0", "master": "sg13g2_buf_1", "place": ("PLACED", 180000, 90720, "N")},
        {"name": "u_flop0", "master": "sg13g2_sdfrbpq_1", "place": ("PLACED", 460800, 60480, "N"), "source": True},
        {"name": "u_tie0", "master": "sg13g2_tiehi", "place": ("PLACED", 300000, 18900, "FS")},
        {"name": "u_ram0", "master": "RM_IHPSG13_1P_512x64_c2_bm_bist", "place": ("FIXED", 400000, 83160, "N")},
        {"name": "FILLER_30_500", "master": "sg13g2_fill_8", "place": ("PLACED", 240000, 113400, "N")},
        {"name": "DECAP_30_10", "master": "sg13g2_decap_4", "place": ("PLACED", 4800, 113400, "N")},
        {"name": "ANTENNA_1", "master": "sg13g2_antennanp", "place": ("PLACED", 494400, 113400, "N")},
    ]
    nets = [
        {"name": "clk", "pins": [("PIN", "clk"), ("u_flop0", "CLK")]},
        {"name": "n_a", "pins": [("u_inv0", "Y"), ("u_nand0", "A")], "routed": True},
        {"name": "n_b", "pins": [("u_tie0", "L_HI"), ("u_nand0", "B"), ("u_flop0", "RESET_B")]},
        {"name": "n_c", "pins": [("u_nand0", "Y"), ("u_buf0", "A")], "routed": True},
        {"name": "n_d", "pins": [("u_buf0", "X"), ("u_flop0", "D"), ("ANTENNA_1", "A")]},
        {"name": "n_e", "pins": [("u_flop0", "Q"), ("u_inv0", "A")]},
    ]
    for number in islands:
        more_comps, more_nets = island(number)
        comps += more_comps
        nets += more_nets
    return {"comps": comps, "nets": nets, "special": []}


def render(design):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 120960 ) ;"]
    for row in range(32):
        lines.append(f"ROW ROW_{row} CoreSite 0 {row * ROW} {'N' if row % 2 else 'FS'} DO 1041 BY 1 STEP 480 0 ;")
    lines += [f"COMPONENTS {len(design['comps'])} ;"]
    for comp in design["comps"]:
        status, x, y, orient = comp["place"]
        place = "+ UNPLACED" if status == "UNPLACED" else f"+ {status} ( {x} {y} ) {orient}"
        if comp.get("source"):
            lines += [f"    - {comp['name']} {comp['master']}", "      + SOURCE NETLIST", f"      {place} ;"]
        else:
            lines.append(f"    - {comp['name']} {comp['master']} {place} ;")
    lines += ["END COMPONENTS",
              "PINS 3 ;",
              "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;",
              "    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER Metal2 ( -100 -100 ) ( 100 100 )",
              "        + PLACED ( 250000 0 ) N ;",
              "END PINS"]
    special = [("VDD", "POWER"), ("VSS", "GROUND")]
    lines.append(f"SPECIALNETS {len(special)} ;")
    for name, use in special:
        extra = " ".join(f"( {comp} {pin} )" for net, comp, pin in design["special"] if net == name)
        lines.append(f"    - {name} ( * {name} ) {extra + ' ' if extra else ''}+ USE {use}")
        lines.append(f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 {ROW if name == 'VDD' else 0} ) ( 500000 * ) ;")
    lines += ["END SPECIALNETS", f"NETS {len(design['nets'])} ;"]
    for net in design["nets"]:
        groups = [f"( {comp} {pin} )" for comp, pin in net["pins"]]
        first, rest = groups[:6], groups[6:]
        lines.append(f"    - {net['name']} " + " ".join(first))
        while rest:
            lines.append("      " + " ".join(rest[:6]))
            rest = rest[6:]
        if net.get("routed"):
            lines[-1] += " + USE SIGNAL"
            lines += ["      + ROUTED Metal2 ( 120000 20000 ) ( * 40000 )",
                      "      NEW Metal1 ( 120000 40000 ) Via1_XY ;"]
        else:
            lines[-1] += " + USE SIGNAL ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def find(design, name):
    return next(comp for comp in design["comps"] if comp["name"] == name)


def move_pin(design, pin, target):
    for net in design["nets"]:
        if pin in net["pins"]:
            net["pins"].remove(pin)
    if target:
        next(net for net in design["nets"] if net["name"] == target)["pins"].append(pin)


CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


@case
def pass_two_islands(design):
    pass


@case
def fail_missing_island(design):
    design.update(base(islands=(0,)))


@case
def fail_extra_island(design):
    design.update(base(islands=(0, 1, 2)))


@case
def fail_wrong_mix(design):
    comp = find(design, "spare_i1_xnor2_1_1")
    comp["name"], comp["master"] = "spare_i1_nor2_1_1", "sg13g2_nor2_1"
    for net in design["nets"]:
        net["pins"] = [("spare_i1_nor2_1_1", pin) if name == "spare_i1_xnor2_1_1" else (name, pin)
                       for name, pin in net["pins"]]


@case
def fail_wrong_cell(design):
    find(design, "spare_i0_inv_2_0")["master"] = "sg13g2_inv_1"


@case
def fail_stray_name(design):
    design["comps"].append({"name": "spare_i0_nand2_1_b", "master": "sg13g2_nand2_1",
                            "place": ("PLACED", 140160, 41580, "FS")})


@case
def fail_unplaced(design):
    find(design, "spare_i0_buf_4_0")["place"] = ("UNPLACED", 0, 0, None)


@case
def fail_untied_input(design):
    move_pin(design, ("spare_i0_mux2_1_1", "S"), None)


@case
def fail_cross_island_tie(design):
    move_pin(design, ("spare_i1_nor2_1_0", "A"), "spare_i0_tielo_0_net")


@case
def fail_special_tie(design):
    move_pin(design, ("spare_i0_inv_2_0", "A"), None)
    design["special"].append(("VDD", "spare_i0_inv_2_0", "A"))


@case
def fail_loaded_output(design):
    design["nets"].append({"name": "n_spare_load", "pins": [("spare_i1_buf_4_0", "X"), ("u_flop0", "SCD")]})


@case
def fail_shared_tie(design):
    move_pin(design, ("u_nand0", "B"), "spare_i1_tiehi_0_net")


@case
def fail_tie_fanout(design):
    for pin in [("spare_i0_inv_2_0", "A"), ("spare_i0_buf_4_0", "A")]:
        move_pin(design, pin, "spare_i0_tielo_0_net")


@case
def fail_out_of_reach(design):
    find(design, "u_buf0")["place"] = ("PLACED", 230400, 113400, "N")


if __name__ == "__main__":
    OUT = Path(sys.argv[1])
    for name, function in CASES.items():
        design = base()
        function(design)
        (OUT / f"{name}.def").write_text(render(design))

    text = render(base())
    (OUT / "fail_bad_line.def").write_text(text.replace("- u_inv0 sg13g2_inv_1 + PLACED ( 28800 11340 ) FS ;",
                                                        "- u_inv0 sg13g2_inv_1 + PLACED ( 28800 11340 FS ;"))
    (OUT / "fail_truncated.def").write_text(text[:text.index("    - spare_i1_tielo_0_net")])

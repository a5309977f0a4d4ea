#!/usr/bin/env python3
"""Writes the macro-drop self-test cases into this folder (generated files, committed with this
script). One register file of 8.36 x 28 um at (10, 20) with one M9 strap of each rail across it
and ten stacks of each rail (the cut layers and counts matter, not the via shapes); cells below and above the macro on the straps.

  good/      cells at 5 mV: the check passes (5 + 7.5 + 7.5 mV)
  hot_edge/  a VDD cell at a strap's end reads 15 mV: the check fails (over 21 mV)
  no_strap/  the VSS strap stops short of the macro: the check cannot run and fails
  unparsed/  a voltage row that is not a number: the check fails
"""
from pathlib import Path

HERE = Path(__file__).resolve().parent

LEF = """VERSION 5.8 ;
VIA CASE_V45 Default
  LAYER M4 ;
 RECT -0.030 -0.020 0.030 0.020 ;
  LAYER M5 ;
 RECT -0.020 -0.030 0.020 0.030 ;
  LAYER V4 ;
 RECT -0.010 -0.010 0.010 0.010 ;
END CASE_V45
MACRO fakeregfile_64x64
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64
END LIBRARY
"""

VIAS = """VIAS 4 ;
    - via5_6 + VIARULE M6_M5 + CUTSIZE 24 32  + LAYERS M5 V5 M6  + CUTSPACING 90 82  + ENCLOSURE 11 11 11 11  ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 82 82  + ENCLOSURE 11 0 0 11  + ROWCOL 1 2  ;
    - via7_8 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 82 82  + ENCLOSURE 0 0 11 0  + ROWCOL 1 2  ;
    - via8_9 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 723 20  + ROWCOL 1 2  ;
END VIAS
"""


def net(name, use, x, y_top, first_bar):
    lines = [f"- {name} ( * {name} ) + USE {use}",
             f"  + ROUTED M9 1600 + SHAPE STRIPE ( {x} 0 ) ( {x} {y_top} )"]
    for bar in range(10):
        y = first_bar + bar * 2500
        for layer, via in (("M4", "CASE_V45"), ("M5", "via5_6"), ("M6", "via6_7"), ("M7", "via7_8"), ("M8", "via8_9")):
            lines.append(f"  NEW {layer} 0 + SHAPE STRIPE ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;\n"


def write_case(folder, vss_top=60000, vdd_edge=0.695, bad_row=False):
    case = HERE / folder
    (case / "ir").mkdir(parents=True, exist_ok=True)
    (case / "case.lef").write_text(LEF)
    (case / "limits.toml").write_text("[limits]\nir_drop_pct = 3\n\n[power]\nmacro_mw.fakeregfile_64x64 = 1.5\n")
    (case / "design.def").write_text(
        "VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 40000 60000 ) ;\n"
        + VIAS
        + "COMPONENTS 3 ;\n"
        + "    - u_macro fakeregfile_64x64 + FIXED ( 10000 20000 ) N ;\n"
        + "    - u_below INVx1_ASAP7_75t_R + PLACED ( 13500 18000 ) N ;\n"
        + "    - u_above INVx1_ASAP7_75t_R + PLACED ( 15500 49000 ) N ;\n"
        + "END COMPONENTS\n"
        + "SPECIALNETS 2 ;\n"
        + net("VDD", "POWER", 14000, 60000, 21000)
        + net("VSS", "GROUND", 16000, vss_top, 21500)
        + "END SPECIALNETS\nEND DESIGN\n")
    ohms = 'set ::so::ohms [list "M9" "0.401" "V4" "11.8" "V5" "11.8" "V6" "8.2" "V7" "8.2" "V8" "6.3"]\n'
    header = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
    for rail, supply, values in (("VDD", "7.00e-01", (vdd_edge, 0.695, 0.650)),
                                 ("VSS", "0.00e+00", (0.005, 0.005, 0.050))):
        (case / "ir" / f"{rail}.tcl").write_text(ohms)
        (case / "ir" / f"{rail}.log").write_text(f"Supply voltage   : {supply} V\n")
        below, above, macro = values
        rows = [f"u_below,{rail},M1,14.0000,18.5000,{below:.6f}",
                f"u_above,{rail},M1,15.5000,49.5000,{above:.6f}",
                f"u_macro,{rail},M1,14.1800,34.0000,{macro:.6f}"]
        if bad_row and rail == "VDD":
            rows.append(f"u_extra,{rail},M1,14.0000,19.0000,not-a-number")
        (case / "ir" / f"{rail}.voltage.csv").write_text(header + "\n".join(rows) + "\n")


write_case("good")
write_case("hot_edge", vdd_edge=0.685)
write_case("no_strap", vss_top=19000)
write_case("unparsed", bad_row=True)

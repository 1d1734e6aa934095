#!/usr/bin/env python3
"""Writes the layouts that the split-net check is tried on.

    python3 tests/cases/make_split_net_cases.py

Both hold the scan enable net net5080 of release 3.0 with its driver and eight loads, placed as
in that release. split_net_first.def has the wire of the first route, where four Metal2 wire ends
and a via meet at (48.000, 693.840) um and the sign-off's extraction read the net in two pieces.
split_net_rerouted.def has the wire that the route stage drew when it routed the net again.
"""
import pathlib

HERE = pathlib.Path(__file__).parent
HEADER = "# written by tests/cases/make_split_net_cases.py\n"

CORRELATOR = "g_lane\\[0\\].u_lane.u_correlator."
CELLS = [
    ("rebuffer5080", "sg13g2_buf_1", 48480, 672840, "FN", "X"),
    (CORRELATOR + "line_difference\\[10\\]\\[9\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 33120, 695520, "FN", "SCE"),
    (CORRELATOR + "line_sum\\[10\\]\\[10\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 31680, 687960, "FN", "SCE"),
    (CORRELATOR + "line_sum\\[10\\]\\[11\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 40320, 699300, "FS", "SCE"),
    (CORRELATOR + "line_difference\\[10\\]\\[5\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 30240, 691740, "S", "SCE"),
    (CORRELATOR + "line_sum\\[10\\]\\[6\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 32160, 703080, "FN", "SCE"),
    (CORRELATOR + "line_sum\\[9\\]\\[8\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 48480, 687960, "N", "SCE"),
    (CORRELATOR + "line_sum\\[9\\]\\[9\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 47040, 691740, "FS", "SCE"),
    (CORRELATOR + "line_difference\\[9\\]\\[11\\]$_DFF_P_", "sg13g2_sdfrbpq_1", 48480, 684180, "FS", "SCE"),
]

# pin vias, the same in both routes
PIN_VIAS = """\
Metal1 ( 48000 704760 ) Via1_XY
Metal1 ( 41280 701400 ) Via1_XY
Metal1 ( 48960 697200 ) Via1_XY
Metal1 ( 48000 693840 ) Via1_XY
Metal1 ( 46080 693840 ) Via1_XY
Metal1 ( 49440 689640 ) Via1_XY
Metal1 ( 47520 689640 ) Via1_XY
Metal1 ( 49440 686280 ) Via1_XY
Metal1 ( 48960 675780 ) Via1_YY"""

FIRST = """\
Metal2 ( 41280 701400 ) RECT ( -100 45 100 565 )
Metal3 ( 41280 701400 ) ( 48000 * )
Metal2 ( 49440 686280 ) ( * 689640 )
Metal2 ( 49440 675780 ) ( * 686280 )
Metal2 ( 48960 693840 ) ( * 697200 )
Metal2 ( 48000 701400 ) ( * 704760 )
Metal2 ( 48000 693840 ) ( * 701400 )
Metal2 ( 48000 689640 ) ( * 693840 )
Metal2 ( 48000 693840 ) ( 48960 * )
Metal2 ( 46080 693840 ) ( 48000 * )
Metal2 ( 48000 689640 ) ( 49440 * )
Metal2 ( 47520 689640 ) ( 48000 * )
Metal2 ( 48960 675780 ) ( 49440 * )
Metal2 ( 48000 701400 ) Via2_YX
Metal2 ( 41280 701400 ) Via2_YX
""" + PIN_VIAS

REROUTED = """\
Metal2 ( 46080 693840 ) RECT ( -100 45 100 565 )
Metal2 ( 41280 701400 ) RECT ( -100 45 100 565 )
Metal3 ( 41280 701400 ) ( 48480 * )
Metal3 ( 46080 693840 ) ( 48000 * )
Metal2 ( 49440 686280 ) ( * 689640 )
Metal2 ( 48960 675780 ) ( * 686280 )
Metal2 ( 48480 701400 ) ( * 704760 )
Metal2 ( 48480 697200 ) ( * 701400 )
Metal2 ( 48480 693840 ) ( * 697200 )
Metal2 ( 48000 689640 ) ( * 693840 )
Metal2 ( 48000 704760 ) ( 48480 * )
Metal2 ( 48480 697200 ) ( 48960 * )
Metal2 ( 48000 693840 ) ( 48480 * )
Metal2 ( 48000 689640 ) ( 49440 * )
Metal2 ( 47520 689640 ) ( 48000 * )
Metal2 ( 48960 686280 ) ( 49440 * )
Metal2 ( 48480 701400 ) Via2_YX
Metal2 ( 41280 701400 ) Via2_YX
Metal2 ( 48000 693840 ) Via2_YX
Metal2 ( 46080 693840 ) Via2_YX
""" + PIN_VIAS


def layout(paths):
    components = "\n".join(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;"
                           for name, master, x, y, orient, _ in CELLS)
    pins = " ".join(f"( {name} {pin} )" for name, _, _, _, _, pin in CELLS)
    wire = "\n      NEW ".join(paths.splitlines())
    return f"""{HEADER}VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ortler_nbm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 720000 ) ;
COMPONENTS {len(CELLS)} ;
{components}
END COMPONENTS
NETS 1 ;
    - net5080 {pins} + USE SIGNAL
      + ROUTED {wire} ;
END NETS
END DESIGN
"""


for name, paths in (("split_net_first", FIRST), ("split_net_rerouted", REROUTED)):
    (HERE / f"{name}.def").write_text(layout(paths))

#!/usr/bin/env python3
"""Writes the LEF and the three Liberty views of the serdes_phy black box."""

import argparse
from pathlib import Path

WIDTH = 640.0
HEIGHT = 480.0

# Routing grid of the chip's Metal2 to Metal5, on which the floorplan places
# the PHY's origin
TRACK_X = 0.48
TRACK_Y = 0.42

# Pin clearance to the obstruction around it, per layer
CLEARANCE = {"Metal2": 0.24, "Metal3": 0.24, "Metal4": 0.24, "Metal5": 0.24,
             "TopMetal1": 1.64, "TopMetal2": 2.0}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}

# Interface figures, the same at every corner
CLOCK_TO_OUTPUT = 7.2
SETUP = 6.4
HOLD = 0.5
DRIVE_DELAY = 2.2        # ns/pF above the lightest load, an X2 driver at the slow corner
DRIVE_TRANSITION = 3.0   # ns/pF
INPUT_CAP = 0.005
CLOCK_CAP = 0.010
ANALOG_CAP = 0.01
MAX_LOAD = 0.3


def round_grid(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


def track_span(centre, pitch, tracks=5):
    """Returns the edges of a pin that covers this many tracks about the one nearest centre.

    The edges lie halfway between tracks, so that a wire or via on any track
    that touches the pin lies wholly on it. An edge on or near a track let the
    router leave a pin with half a wire outside it, inside the PHY's outline.
    """
    middle = pitch * round(centre / pitch)
    half = pitch * (tracks // 2) + pitch / 2
    return middle - half, middle + half


def pin_plan():
    """Returns (name, direction, use, layer, rect) for every pin shape."""
    pins = []

    # South edge: lane data and the clocks, Metal2 and Metal4 alternating
    south = []
    for lane in range(4):
        if lane == 2:
            south += [("clk_out", "OUTPUT", "CLOCK"), ("clk_in", "INPUT", "CLOCK")]
        south += [(f"tx_data[{10 * lane + bit}]", "INPUT", "SIGNAL") for bit in range(10)]
        south += [(f"rx_data[{10 * lane + bit}]", "OUTPUT", "SIGNAL") for bit in range(10)]
    pitch = 5.76
    first = 0.48 * round((WIDTH / 2 - pitch * (len(south) - 1) / 2) / 0.48)
    for index, (name, direction, use) in enumerate(south):
        layer = "Metal2" if index % 2 == 0 else "Metal4"
        x = first + index * pitch
        pins.append((name, direction, use, layer, (x - 0.15, 0.0, x + 0.15, 1.2)))

    # West edge: the asynchronous reset and ready on Metal3
    for name, direction, y in [("rst_n", "INPUT", 42.0), ("ready", "OUTPUT", 50.4)]:
        pins.append((name, direction, "SIGNAL", "Metal3", (0.0, y - 0.15, 1.2, y + 0.15)))

    # Core supply: TopMetal1 on the south edge, TopMetal2 on the west edge
    for index, x in enumerate([40.0, 120.0, 200.0, 280.0, 360.0, 440.0, 520.0, 600.0]):
        name, use = ("VDD", "POWER") if index % 2 == 0 else ("VSS", "GROUND")
        pins.append((name, "INOUT", use, "TopMetal1", (x - 5.0, 0.0, x + 5.0, 5.0)))
    for index, y in enumerate([60.0, 140.0, 220.0, 300.0, 380.0, 460.0]):
        name, use = ("VDD", "POWER") if index % 2 == 0 else ("VSS", "GROUND")
        pins.append((name, "INOUT", use, "TopMetal2", (0.0, y - 5.0, 5.0, y + 5.0)))

    # North edge, west to east, in the pad order
    north = ["VDDA", "VSSA"]
    for lane in range(2):
        north += [f"txp[{lane}]", f"txn[{lane}]", f"rxp[{lane}]", f"rxn[{lane}]"]
    north += ["refclk_p", "refclk_n"]
    for index, name in enumerate(north):
        x = 45.0 + 50.0 * index
        if name in ("VDDA", "VSSA"):
            use = "POWER" if name == "VDDA" else "GROUND"
            pins.append((name, "INOUT", use, "TopMetal1", (x - 5.0, HEIGHT - 5.0, x + 5.0, HEIGHT)))
        else:
            left, right = track_span(x, TRACK_X)
            pins.append((name, "INOUT", "SIGNAL", "Metal4", (left, HEIGHT - 2.0, right, HEIGHT)))

    # East edge, north to south, in the pad order
    east = []
    for lane in range(2, 4):
        east += [f"txp[{lane}]", f"txn[{lane}]", f"rxp[{lane}]", f"rxn[{lane}]"]
    east += ["VSSA", "VDDA"]
    for index, name in enumerate(east):
        y = 438.0 - 44.0 * index
        if name in ("VDDA", "VSSA"):
            use = "POWER" if name == "VDDA" else "GROUND"
            pins.append((name, "INOUT", use, "TopMetal2", (WIDTH - 5.0, y - 5.0, WIDTH, y + 5.0)))
        else:
            bottom, top = track_span(y, TRACK_Y)
            pins.append((name, "INOUT", "SIGNAL", "Metal5", (WIDTH - 2.0, bottom, WIDTH, top)))

    return [(n, d, u, l, tuple(round_grid(v) for v in r)) for n, d, u, l, r in pins]


def subtract(outline, holes):
    """Covers outline minus the holes with rectangles, merged along x and then y."""
    xs = sorted({outline[0], outline[2]} | {min(max(v, outline[0]), outline[2]) for h in holes for v in (h[0], h[2])})
    ys = sorted({outline[1], outline[3]} | {min(max(v, outline[1]), outline[3]) for h in holes for v in (h[1], h[3])})

    def free(x0, y0, x1, y1):
        return not any(h[0] < x1 and x0 < h[2] and h[1] < y1 and y0 < h[3] for h in holes)

    strips = []
    for y0, y1 in zip(ys, ys[1:]):
        run = None
        for x0, x1 in zip(xs, xs[1:]):
            if free(x0, y0, x1, y1):
                run = (run[0], x1) if run else (x0, x1)
            elif run:
                strips.append((run[0], y0, run[1], y1))
                run = None
        if run:
            strips.append((run[0], y0, run[1], y1))

    merged = []
    for strip in strips:
        for i, other in enumerate(merged):
            if other[0] == strip[0] and other[2] == strip[2] and other[3] == strip[1]:
                merged[i] = (other[0], other[1], other[2], strip[3])
                break
        else:
            merged.append(strip)
    return merged


def write_lef(path, pins):
    lines = [
        "# Generated by scripts/gen_phy_views.py",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO serdes_phy",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN serdes_phy 0 0 ;",
        f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;",
        "  SYMMETRY X Y ;",
    ]

    names = []
    for name, *_ in pins:
        if name not in names:
            names.append(name)
    for name in names:
        shapes = [p for p in pins if p[0] == name]
        _, direction, use, layer, _ = shapes[0]
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;"]
        if use in ("SIGNAL", "CLOCK") and layer.startswith("Metal"):
            if direction == "INPUT":
                lines.append(f"    ANTENNAGATEAREA 0.2 LAYER {layer} ;")
            elif direction == "OUTPUT":
                lines.append(f"    ANTENNADIFFAREA 0.6 LAYER {layer} ;")
        for _, _, _, layer, rect in shapes:
            lines += ["    PORT", f"      LAYER {layer} ;",
                      "        RECT {:g} {:g} {:g} {:g} ;".format(*rect), "    END"]
        lines.append(f"  END {name}")

    # The whole area is blocked, less each pin and its clearance on the pin's own layer
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        holes = []
        for _, _, _, pin_layer, rect in pins:
            if pin_layer == layer:
                gap = CLEARANCE[layer]
                holes.append((rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap))
        lines.append(f"    LAYER {layer} ;")
        for rect in subtract((0.0, 0.0, WIDTH, HEIGHT), [tuple(round_grid(v) for v in h) for h in holes]):
            lines.append("      RECT {:g} {:g} {:g} {:g} ;".format(*rect))
    lines += ["  END", "END serdes_phy", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def table(values):
    return ", ".join(f"{v:.4f}" for v in values)


def write_lib(path, corner):
    name, voltage, temperature = CORNERS[corner]
    slews = [0.02, 0.1, 0.3, 0.6, 1.2]
    loads = [0.001, 0.01, 0.03, 0.06, 0.1, 0.2, 0.3]
    delays = [CLOCK_TO_OUTPUT + DRIVE_DELAY * (c - loads[0]) for c in loads]
    transitions = [0.04 + DRIVE_TRANSITION * c for c in loads]

    def arc_table(kind, values):
        rows = ", \\\n".join(f'            "{table(values)}"' for _ in slews)
        return [f"          {kind} (phy_output) {{", f"            values ( \\\n{rows} );", "          }"]

    output_timing = ["        timing () {", "          related_pin : \"clk_in\";",
                     "          timing_type : rising_edge;"]
    for kind, values in [("cell_rise", delays), ("cell_fall", delays),
                         ("rise_transition", transitions), ("fall_transition", transitions)]:
        output_timing += arc_table(kind, values)
    output_timing.append("        }")

    constraint = []
    for timing_type, value in [("setup_rising", SETUP), ("hold_rising", HOLD)]:
        constraint += ["        timing () {", "          related_pin : \"clk_in\";",
                       f"          timing_type : {timing_type};",
                       f'          rise_constraint (scalar) {{ values ("{value}"); }}',
                       f'          fall_constraint (scalar) {{ values ("{value}"); }}',
                       "        }"]

    def digital(direction, capacitance=None):
        body = [f"      direction : {direction};",
                "      related_power_pin : VDD;", "      related_ground_pin : VSS;"]
        if capacitance is not None:
            body.append(f"      capacitance : {capacitance};")
        else:
            body.append(f"      max_capacitance : {MAX_LOAD};")
        return body

    lines = [
        "/* Generated by scripts/gen_phy_views.py */",
        f"library (serdes_phy_{name}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ns\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1nW\";",
        "  capacitive_load_unit (1, pf);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_derate_from_library : 1;",
        "  nom_process : 1;",
        f"  nom_voltage : {voltage};",
        f"  nom_temperature : {temperature};",
        f"  operating_conditions ({name}) {{",
        "    process : 1;",
        f"    voltage : {voltage};",
        f"    temperature : {temperature};",
        "  }",
        f"  default_operating_conditions : {name};",
        f"  voltage_map (VDD, {voltage});",
        "  voltage_map (VSS, 0);",
        "  voltage_map (VDDA, 1.2);",
        "  voltage_map (VSSA, 0);",
        "  lu_table_template (phy_output) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f"    index_1 (\"{table(slews)}\");",
        f"    index_2 (\"{table(loads)}\");",
        "  }",
        "  type (bus40) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 40;",
        "    bit_from : 39;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "  type (bus4) {",
        "    base_type : array;",
        "    data_type : bit;",
        "    bit_width : 4;",
        "    bit_from : 3;",
        "    bit_to : 0;",
        "    downto : true;",
        "  }",
        "  cell (serdes_phy) {",
        f"    area : {WIDTH * HEIGHT:g};",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
        "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }",
        "    pg_pin (VDDA) { voltage_name : VDDA; pg_type : primary_power; }",
        "    pg_pin (VSSA) { voltage_name : VSSA; pg_type : primary_ground; }",
        "    pin (clk_in) {",
        *digital("input", CLOCK_CAP),
        "      clock : true;",
        "    }",
        "    pin (clk_out) {",
        *digital("output"),
        "    }",
        "    pin (rst_n) {",
        *digital("input", INPUT_CAP),
        "    }",
        "    pin (ready) {",
        *digital("output"),
        *output_timing,
        "    }",
        "    bus (tx_data) {",
        "      bus_type : bus40;",
        *digital("input", INPUT_CAP),
        *constraint,
        "    }",
        "    bus (rx_data) {",
        "      bus_type : bus40;",
        *digital("output"),
        *output_timing,
        "    }",
    ]
    for bus in ("txp", "txn", "rxp", "rxn"):
        lines += [f"    bus ({bus}) {{", "      bus_type : bus4;", "      direction : inout;",
                  "      related_power_pin : VDDA;", "      related_ground_pin : VSSA;",
                  f"      capacitance : {ANALOG_CAP};", "    }"]
    for pin in ("refclk_p", "refclk_n"):
        lines += [f"    pin ({pin}) {{", "      direction : inout;",
                  "      related_power_pin : VDDA;", "      related_ground_pin : VSSA;",
                  f"      capacitance : {ANALOG_CAP};", "    }"]
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="views")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    write_lef(out / "serdes_phy.lef", pin_plan())
    for corner in CORNERS:
        write_lib(out / f"serdes_phy_{corner}.lib", corner)


if __name__ == "__main__":
    main()

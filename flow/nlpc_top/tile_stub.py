#!/usr/bin/env python3
# ============================================================================
# tile_stub.py         Placeholder LEF and Liberty of nlpc_tile
# ============================================================================

import argparse
import os

# Tile ports, in the order of its interface table
PORTS = [
    ("clk",         "input",  1),
    ("rst_n",       "input",  1),
    ("test_mode",   "input",  1),
    ("scan_en",     "input",  1),
    ("scan_in",     "input",  1),
    ("scan_out",    "output", 1),
    ("win_data",    "input",  136),
    ("win_valid",   "input",  1),
    ("win_swap",    "input",  1),
    ("coef_data",   "input",  32),
    ("coef_beat",   "input",  3),
    ("coef_strobe", "input",  1),
    ("res_data",    "output", 40),
]

PIN_LAYER    = "M5"
PIN_WIDTH    = 0.024
PIN_DEPTH    = 0.384
TRACK_PITCH  = 0.048
TRACK_OFFSET = 0.012
SUPPLY_WIDTH = 0.288
SUPPLY_PITCH = 10.8
VOLTAGE      = {"slow": 0.63, "typical": 0.70, "fast": 0.77}


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def lef(width, height):
    # Pins on every fourth M5 track along the south edge, clock in the middle
    names = [(bit, direction) for name, direction, size in PORTS if name != "clk" for bit in bits(name, size)]
    half = len(names) // 2
    names = names[:half] + [("clk", "input")] + names[half:]
    tracks = int((width - 2 * TRACK_OFFSET) / TRACK_PITCH)
    step = tracks // (len(names) + 1)
    if step < 2:
        raise SystemExit(f"tile_stub: {len(names)} pins do not fit on a {width} um edge")
    first = (tracks - step * (len(names) - 1)) // 2

    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "MACRO nlpc_tile",
           "  CLASS BLOCK ;",
           "  ORIGIN 0 0 ;",
           "  FOREIGN nlpc_tile 0 0 ;",
           f"  SIZE {width:.3f} BY {height:.3f} ;",
           "  SYMMETRY X Y ;"]
    for index, (name, direction) in enumerate(names):
        x = TRACK_OFFSET + (first + index * step) * TRACK_PITCH
        use = "CLOCK" if name == "clk" else "SIGNAL"
        out += [f"  PIN {name}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {PIN_LAYER} ;",
                f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
                "    END",
                f"  END {name}"]

    # Supply rails on M6 across the full width, VDD and VSS alternating
    for supply, use, start in (("VDD", "POWER", 5.4), ("VSS", "GROUND", 10.8)):
        out += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = start
        while y + SUPPLY_WIDTH < height - 1.0:
            out.append(f"        RECT 0.500 {y:.3f} {width - 0.5:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += 2 * SUPPLY_PITCH
        out += ["    END", f"  END {supply}"]

    out += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        out += [f"    LAYER {layer} ;", f"      RECT 0.000 {PIN_DEPTH + 0.2:.3f} {width:.3f} {height:.3f} ;"]
    # M6 carries the supply pins and is closed to the top's signals, which
    # cross on M7
    out += ["    LAYER M6 ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    out += ["  END", "END nlpc_tile", "", "END LIBRARY", ""]
    return "\n".join(out)


def liberty(corner, latency, scale):
    # Budgets at the pins count from the registers' mean clock arrival, one
    # tile clock latency behind the clock pin. Each output has a late and an
    # early arc, and the timer takes the worse one for setup and for hold.
    setup = (800.0 - latency) * scale
    hold = latency * scale
    late = (latency + 250.0) * scale
    early = (latency + 60.0) * scale
    out = [f"library (nlpc_tile_{corner}) {{",
           "  delay_model : table_lookup ;",
           '  time_unit : "1ps" ;',
           '  voltage_unit : "1V" ;',
           '  current_unit : "1mA" ;',
           '  leakage_power_unit : "1nW" ;',
           "  capacitive_load_unit (1, ff) ;",
           '  pulling_resistance_unit : "1kohm" ;',
           "  nom_process : 1 ;",
           "  nom_temperature : 25 ;",
           f"  nom_voltage : {VOLTAGE[corner]} ;",
           "  input_threshold_pct_rise : 50 ;",
           "  input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ;",
           "  output_threshold_pct_fall : 50 ;",
           "  slew_lower_threshold_pct_rise : 10 ;",
           "  slew_upper_threshold_pct_rise : 90 ;",
           "  slew_lower_threshold_pct_fall : 10 ;",
           "  slew_upper_threshold_pct_fall : 90 ;",
           "  slew_derate_from_library : 1 ;",
           "  default_max_transition : 320 ;"]
    for size in sorted({size for _, _, size in PORTS if size > 1}):
        out += [f"  type (bus{size}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {size} ;", f"    bit_from : {size - 1} ;", "    bit_to : 0 ;", "    downto : true ;", "  }"]
    out += ["  cell (nlpc_tile) {",
            "    area : 5980 ;",
            "    is_macro_cell : true ;",
            "    interface_timing : true ;",
            '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
            '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }']

    def scalar(kind, value):
        return [f"        {kind} (scalar) {{ values (\"{value:.1f}\") ; }}"]

    out += ["    pin (clk) {", "      direction : input ;", "      clock : true ;", "      capacitance : 1.0 ;",
            '      related_power_pin : "VDD" ;', '      related_ground_pin : "VSS" ;']
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        out += ["      timing () {", f"        timing_type : {kind} ;", "        timing_sense : positive_unate ;"]
        out += scalar("cell_rise", latency * scale) + scalar("cell_fall", latency * scale)
        out += ["      }"]
    out += ["    }"]

    for name, direction, size in PORTS:
        if name == "clk":
            continue
        if size == 1:
            out += [f"    pin ({name}) {{"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus{size} ;"]
        out += [f"      direction : {direction} ;",
                '      related_power_pin : "VDD" ;', '      related_ground_pin : "VSS" ;']
        if direction == "input":
            out += ["      capacitance : 0.6 ;"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                out += ["      timing () {", '        related_pin : "clk" ;', f"        timing_type : {kind} ;"]
                out += scalar("rise_constraint", value) + scalar("fall_constraint", value)
                out += ["      }"]
        else:
            out += ["      max_capacitance : 40 ;"]
            for value in (late, early):
                out += ["      timing () {", '        related_pin : "clk" ;', "        timing_type : rising_edge ;",
                        "        timing_sense : non_unate ;"]
                for kind, number in (("cell_rise", value), ("cell_fall", value), ("rise_transition", 20.0), ("fall_transition", 20.0)):
                    out += scalar(kind, number)
                out += ["      }"]
        out += ["    }"]
    out += ["  }", "}", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="nlpc_tile placeholder abstract")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=float, default=52.0)
    parser.add_argument("--height", type=float, default=115.02)
    parser.add_argument("--latency", type=float, default=150.0, help="tile clock insertion delay in ps")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "nlpc_tile.lef"), "w") as handle:
        handle.write(lef(args.width, args.height))
    for corner, scale in (("slow", 1.0), ("typical", 0.75), ("fast", 0.55)):
        with open(os.path.join(args.out, f"nlpc_tile_{corner}.lib"), "w") as handle:
            handle.write(liberty(corner, args.latency, scale))


if __name__ == "__main__":
    main()

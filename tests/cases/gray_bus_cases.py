#!/usr/bin/env python3
"""Gray bus report cases with clock trees."""

import pathlib

CASES = pathlib.Path(__file__).resolve().parent
LAUNCH = "gen_lane\\[0\\].u_rx_lane.wr_gray\\[{bit}\\]"
STAGE = "gen_lane\\[0\\].u_rx_lane.u_wr_gray_sync.stage1\\[{bit}\\]"
DATA = "gen_lane\\[0\\].u_rx_lane.wr_gray_n\\[{bit}\\]"
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
BITS = range(5)
PITCH = 2160


def component(name, master, x, y):
    return f"    - {name} {master} + PLACED ( {x} {y} ) N ;"


def clock_net(name, driver, sinks):
    loads = " ".join(f"( {sink} )" for sink in sinks)
    return f"    - {name} ( {driver} ) {loads} + USE CLOCK ;"


def write_case(file_name, title, shared_launch, stage_x, stage_y, capture_x):
    components = []
    nets = []

    # Pointer registers and first stages
    for bit in BITS:
        components.append(component(LAUNCH.format(bit=bit), FLOP, 10000 + PITCH * bit, 10260))
        components.append(component(STAGE.format(bit=bit), FLOP, stage_x + PITCH * bit, stage_y))
        nets.append(f"    - {DATA.format(bit=bit)} ( {LAUNCH.format(bit=bit)} QN ) ( {STAGE.format(bit=bit)} D ) ;")

    # Launch clock, one trunk or a branch per bit
    if shared_launch:
        components.append(component("rx_clk_trunk_0", BUFFER, 100000, 5130))
        components.append(component("rx_clk_trunk_1", BUFFER, 30000, 5130))
        nets.append(clock_net("rx_clk[0]", "PIN rx_clk[0]", ["rx_clk_trunk_0 A"]))
        nets.append(clock_net("rx_clk_trunk_net_0", "rx_clk_trunk_0 Y", ["rx_clk_trunk_1 A"]))
        nets.append(clock_net("rx_clk_trunk_net_1", "rx_clk_trunk_1 Y", [f"{LAUNCH.format(bit=bit)} CLK" for bit in BITS]))
    else:
        for bit in BITS:
            components.append(component(f"rx_clk_branch_{bit}", BUFFER, 100000 + PITCH * bit, 5130))
            nets.append(clock_net(f"rx_clk_branch_net_{bit}", f"rx_clk_branch_{bit} Y", [f"{LAUNCH.format(bit=bit)} CLK"]))
        nets.append(clock_net("rx_clk[0]", "PIN rx_clk[0]", [f"rx_clk_branch_{bit} A" for bit in BITS]))

    # Capture clock trunk
    components.append(component("core_clk_trunk_0", BUFFER, 150000, 50000))
    components.append(component("core_clk_trunk_1", BUFFER, capture_x, 50000))
    nets.append(clock_net("core_clk", "PIN core_clk", ["core_clk_trunk_0 A"]))
    nets.append(clock_net("core_clk_trunk_net_0", "core_clk_trunk_0 Y", ["core_clk_trunk_1 A"]))
    nets.append(clock_net("core_clk_trunk_net_1", "core_clk_trunk_1 Y", [f"{STAGE.format(bit=bit)} CLK" for bit in BITS]))

    # Write the DEF
    lines = [
        f"# {title}",
        "# Written by gray_bus_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN d2dx_port ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "",
        "DIEAREA ( 0 0 ) ( 300000 60000 ) ;",
        "",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "",
        "PINS 2 ;",
        "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK",
        "      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 59904 ) S ;",
        "    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE CLOCK",
        "      + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 20000 0 ) N ;",
        "END PINS",
        "",
        f"NETS {len(nets)} ;",
        *nets,
        "END NETS",
        "",
        "END DESIGN",
    ]
    path = CASES / file_name
    path.write_text("\n".join(lines) + "\n")
    print(f"gray_bus_cases: wrote {path.name}")


write_case(
    "gray_bus_ocv_window.def",
    "One receive write pointer whose bits match at one derate, each launched by a clock buffer of its own 90 um "
    "from its register, with 150 um of data wire",
    shared_launch=False, stage_x=160000, stage_y=20520, capture_x=280000)
write_case(
    "gray_bus_shared_trunk.def",
    "One receive write pointer whose bits share a launch and a capture clock trunk, with 20 um of data wire",
    shared_launch=True, stage_x=10000, stage_y=30780, capture_x=15000)

# Layout target check tests

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))

import check_targets  # noqa: E402

# A partition of 20 x 10.8 um: 36 rows between 0.54 um margins
CHAN_WIDTH = 20.0
CHAN_HEIGHT = 10.8
BANDS = [(1.152, 2.496), (4.8, 5.952), (8.448, 9.6)]

SETTINGS = """# Test partition settings
set row_height 0.27
set core_rows 36
set core_margin 0.54
set band_count 3
set band_grid 0.192
"""

CELL_LEF = """MACRO AND2x2_ASAP7_75t_R
  SIZE 2.7 BY 1.08 ;
END AND2x2_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_L
  SIZE 2.7 BY 1.08 ;
END AND2x2_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_SL
  SIZE 2.7 BY 1.08 ;
END AND2x2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_SL
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_SL
MACRO fakeregfile_64x64
  SIZE 10.0 BY 5.0 ;
END fakeregfile_64x64
"""

ABSTRACT_LEF = """MACRO wdb_chan
  CLASS BLOCK ;
  SIZE 20 BY 10.8 ;
END wdb_chan
"""

# Pin shapes by layer and edge, in nm around the pin's place
SHAPES = {"M4": (42, 12), "M6": (35, 16), "M5": (12, 42), "M7": (16, 35)}


def units(value):
    return int(round(value * 1000))


def chan_pins():
    """Partition pins that keep every side and order rule."""
    pins = {}
    east = CHAN_WIDTH - 0.042
    for name, y in [("valid", 0.6), ("addr[0]", 0.7), ("addr[1]", 0.8), ("be[0]", 0.9), ("be[1]", 1.0),
                    ("data[0]", 3.0), ("data[1]", 3.1)]:
        pins["in_" + name] = ("M4", east, y)
        pins["ft_in_" + name] = ("M6", CHAN_WIDTH - 0.035, y + 0.02)
        pins["ft_out_" + name] = ("M4", 0.042, y)
    for name, y in [("evt_write", 1.5), ("in_credit[0]", 1.7), ("clk", 5.0), ("rst_n", 5.2), ("scan_en", 5.4),
                    ("scan_in[0]", 5.6), ("scan_out[0]", 5.8), ("cfg_run", 8.6), ("cfg_window[0]", 8.8)]:
        pins[name] = ("M4", east, y)
    link = ["cs_offer_valid", "cs_offer[0]", "cs_offer[1]", "cs_offer_ready", "cs_launch_valid",
            "cs_launch_line[0]", "cs_launch_burst"]
    for k, name in enumerate(link):
        pins[name] = ("M5", 13.0 + (k - 3) * 0.192, CHAN_HEIGHT - 0.042)
    for name, x in [("phy_wrdata[0]", 2.0), ("phy_wrdata_mask[0]", 3.0), ("phy_wrdata[1]", 4.0),
                    ("phy_wrdata_en", 9.9), ("phy_alert", 10.1), ("phy_wrdata[2]", 12.0),
                    ("phy_wrdata_mask[1]", 13.0), ("phy_wrdata[3]", 14.0)]:
        pins[name] = ("M5", x, 0.042)
    return pins


def def_text(design, die, rows=0, components=(), pins=None, supply=(), nets=()):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN %s ;" % design,
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (units(die[0]), units(die[1]))]
    for k in range(rows):
        lines.append("ROW ROW_%d asap7sc7p5t 540 %d %s DO 350 BY 1 STEP 54 0 ;" %
                     (k, 540 + 270 * k, "N" if k % 2 == 0 else "FS"))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, place in components:
        if place is None:
            lines.append("    - %s %s ;" % (name, master))
        else:
            lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, place[0], units(place[1]),
                                                         units(place[2]), place[3]))
    lines.append("END COMPONENTS")
    pins = pins or {}
    lines.append("PINS %d ;" % len(pins))
    for name, (layer, x, y) in pins.items():
        half_x, half_y = SHAPES[layer]
        lines += ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name),
                  "      + PORT", "        + LAYER %s ( %d %d ) ( %d %d )" % (layer, -half_x, -half_y, half_x, half_y),
                  "        + FIXED ( %d %d ) N ;" % (units(x), units(y))]
    lines.append("END PINS")
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    for k, route in enumerate(supply):
        lines.append("      %s %s" % ("+ ROUTED" if k == 0 else "NEW", route))
    lines += ["    ;", "END SPECIALNETS"]
    lines.append("NETS %d ;" % len(nets))
    for k, routes in enumerate(nets):
        lines.append("    - net%d ( PIN a ) ( cell%d A ) + USE SIGNAL" % (k, k))
        for index, route in enumerate(routes):
            lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", route))
        lines.append("    ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def chan_cells(slvt=4, placed=True):
    """One SRAM, 16 cells, two taps and SLVT fillers that never count."""
    masters = ["AND2x2_ASAP7_75t_SL"] * slvt + ["AND2x2_ASAP7_75t_L"] * 2
    masters += ["AND2x2_ASAP7_75t_R"] * (16 - len(masters))
    components = [("u_sram", "fakeregfile_64x64", ("FIXED", 2.0, 2.0, "N"))]
    for k, master in enumerate(masters):
        components.append(("cell%d" % k, master, ("PLACED", 1.0 + 0.5 * k, 8.0, "N") if placed else None))
    components += [("tap%d" % k, "TAPCELL_ASAP7_75t_R", ("FIXED", 0.54, 0.54 + 0.27 * k, "N")) for k in range(2)]
    if placed:
        components += [("filler%d" % k, "FILLER_ASAP7_75t_SL", ("PLACED", 15.0, 0.54 + 0.27 * k, "N"))
                       for k in range(30)]
    return components


GOOD_STRAPS = ["M6 288 + SHAPE STRIPE ( 540 3500 ) ( 19440 3500 )",
               "M5 0 + SHAPE STRIPE ( 10000 3500 ) via5_6_120_288_1_2_58_322"]
GOOD_WIRES = [["M6 ( 3000 3300 ) ( 9000 * )", "M5 ( 9000 3300 ) VIA56", "M4 ( 5000 1800 ) ( 8000 * )"]]


def write_partition(folder, slvt=4, pins=None, straps=None, wires=None, start_cells=None):
    folder.mkdir(exist_ok=True)
    (folder / "cells.lef").write_text(CELL_LEF)
    (folder / "setup.tcl").write_text(SETTINGS)
    (folder / "wdb_chan.lef").write_text(ABSTRACT_LEF)
    die = (CHAN_WIDTH, CHAN_HEIGHT)
    final = def_text("wdb_chan", die, 36, chan_cells(slvt), pins or chan_pins(),
                     GOOD_STRAPS if straps is None else straps, GOOD_WIRES if wires is None else wires)
    (folder / "6_final.def").write_text(final)
    start = def_text("wdb_chan", die, 36, start_cells or chan_cells(slvt, placed=False), pins or chan_pins())
    (folder / "1_floorplan.def").write_text(start)
    return ["partition", "--def", str(folder / "6_final.def"), "--start-def", str(folder / "1_floorplan.def"),
            "--settings", str(folder / "setup.tcl"), "--lef-dir", str(folder)]


# The top: far and near partition on each side of a 75.384 um spine
TOP_ORIGINS = {"u_chan0": (1.296, "N"), "u_chan1": (32.312, "N"), "u_chan2": (127.696, "FN"),
               "u_chan3": (158.712, "FN")}
TOP_DIE = (180.008, 22.95)
TOP_Y = 4.032


def top_pins(origins):
    pins = {}
    for name, x in [("nw0_valid", 55.0), ("nw0_data[0]", 56.0), ("nw0_data[1]", 57.0), ("clk", 60.0),
                    ("rst_n", 61.0), ("apb_pclk", 62.0), ("apb_presetn", 63.0), ("apb_psel", 65.0),
                    ("apb_prdata[0]", 66.0), ("nw1_valid", 70.0), ("nw1_data[0]", 71.0)]:
        pins[name] = ("M7" if name.endswith("]") else "M5", x, TOP_DIE[1] - 0.042)
    pins["scan_in[0]"] = ("M5", 52.0, TOP_DIE[1] - 0.042)
    pins["scan_en"] = ("M5", 126.5, TOP_DIE[1] - 0.042)
    pins["scan_out[0]"] = ("M5", 126.7, TOP_DIE[1] - 0.042)
    for channel, instance in enumerate(sorted(origins)):
        x0, orient = origins[instance]
        for name, (_, x, y) in chan_pins().items():
            if name.startswith(("cs_", "phy_")):
                top_x = x0 + (x if orient == "N" else CHAN_WIDTH - x)
                top_y = TOP_DIE[1] - 0.042 if name.startswith("cs_") else 0.042
                prefix = name.split("_", 1)
                pins["%s%d_%s" % (prefix[0], channel, prefix[1])] = ("M5", top_x, top_y)
    return pins


def write_top(folder, origins=None, wires=None, pins=None):
    chan_args = write_partition(folder)
    origins = origins or TOP_ORIGINS
    components = [(name, "wdb_chan", ("FIXED", x, TOP_Y, orient)) for name, (x, orient) in origins.items()]
    components += [("top%d" % k, "AND2x2_ASAP7_75t_R", ("PLACED", 60.0 + k, 15.0, "N")) for k in range(9)]
    components.append(("top_slvt", "AND2x2_ASAP7_75t_SL", ("PLACED", 80.0, 15.0, "N")))

    # A wire in band 0 across u_chan0 and u_chan1, and one into an ft_in pin of u_chan1
    good = [["M6 ( 20000 5760 ) ( 60000 * )"], ["M6 ( 53000 4752 ) ( 52277 * )"]]
    text = def_text("opuwo_wdb", TOP_DIE, 0, components, pins or top_pins(origins), [],
                    good if wires is None else wires)
    (folder / "top.def").write_text(text)
    return ["top", "--def", str(folder / "top.def"), "--partition-def", chan_args[2],
            "--partition-settings", str(folder / "setup.tcl"), "--abstract", str(folder / "wdb_chan.lef")]


def run(argv, capsys):
    status = check_targets.main(argv)
    output = capsys.readouterr().out
    return status, output


def failed(output):
    return sorted({line.split()[1] for line in output.splitlines() if line.startswith("FAIL")})


def test_bands_follow_settings():
    settings = {"core_rows": "36", "row_height": "0.27", "core_margin": "0.54", "band_count": "3",
                "band_grid": "0.192"}
    height, bands = check_targets.bands_from_settings(settings)
    assert height == pytest.approx(CHAN_HEIGHT)
    assert [value for band in bands for value in band] == pytest.approx([value for band in BANDS for value in band])

    # The partition's own rows round band 0 up to 23.616 um, as Tcl does
    settings.update(core_rows="384", core_margin="1.08")
    _, bands = check_targets.bands_from_settings(settings)
    assert bands[0] == pytest.approx((11.712, 23.616))


def test_partition_passes(tmp_path, capsys):
    status, output = run(write_partition(tmp_path), capsys)
    print(output)
    assert status == 0, failed(output)
    assert "4 of 16 standard cells SLVT, 25.0%" in output
    assert "52.6% at the start" in output


def test_slvt_over_limit_fails(tmp_path, capsys):
    status, output = run(write_partition(tmp_path, slvt=5), capsys)
    assert status == 1
    assert failed(output) == ["slvt"]
    assert "5 of 16 standard cells SLVT, 31.2%" in output


def test_utilization_off_target_fails(tmp_path, capsys):
    cells = chan_cells(placed=False) + [("extra%d" % k, "AND2x2_ASAP7_75t_R", None) for k in range(4)]
    status, output = run(write_partition(tmp_path, start_cells=cells), capsys)
    assert status == 1
    assert failed(output) == ["utilization"]


def test_strap_in_band_fails(tmp_path, capsys):
    straps = GOOD_STRAPS + ["M6 288 + SHAPE STRIPE ( 540 5300 ) ( 19440 5300 )"]
    status, output = run(write_partition(tmp_path, straps=straps), capsys)
    assert status == 1
    assert failed(output) == ["band-straps"]


def test_signal_wire_in_band_fails(tmp_path, capsys):
    for wire in ["M6 ( 3000 9000 ) ( 9000 * )", "M5 ( 9000 1800 ) VIA56", "M6 ( 9000 2000 ) RECT ( -50 -20 50 20 )"]:
        status, output = run(write_partition(tmp_path, wires=GOOD_WIRES + [[wire]]), capsys)
        assert status == 1, wire
        assert failed(output) == ["band-wires"], wire


def test_unrouted_partition_fails(tmp_path, capsys):
    status, output = run(write_partition(tmp_path, wires=[]), capsys)
    assert status == 1
    assert failed(output) == ["band-wires"]


def test_pin_on_wrong_edge_fails(tmp_path, capsys):
    pins = chan_pins()
    pins["ft_out_valid"] = ("M4", CHAN_WIDTH - 0.042, 3.5)
    status, output = run(write_partition(tmp_path, pins=pins), capsys)
    assert status == 1
    assert "pin-sides" in failed(output)


def test_pin_order_faults_fail(tmp_path, capsys):
    cases = [
        ("cs_offer[0]", ("M5", 13.0 - 0.192, CHAN_HEIGHT - 0.042), "link-order"),
        ("in_data[0]", ("M4", CHAN_WIDTH - 0.042, 2.0), "inner-order"),
        ("cfg_run", ("M4", CHAN_WIDTH - 0.042, 7.0), "band-pins"),
        ("ft_in_data[1]", ("M6", CHAN_WIDTH - 0.035, 3.5), "feed-in-pins"),
        ("ft_in_addr[0]", ("M6", CHAN_WIDTH - 0.035, 5.3), "feed-in-pins"),
        ("ft_in_be[0]", ("M4", CHAN_WIDTH - 0.042, 0.95), "feed-in-pins"),
        ("phy_alert", ("M5", 14.5, 0.042), "phy-order"),
    ]
    for name, place, check in cases:
        pins = chan_pins()
        pins[name] = place
        if name == "cs_offer[0]":
            pins["cs_offer[1]"] = ("M5", 13.0 - 2 * 0.192, CHAN_HEIGHT - 0.042)
        status, output = run(write_partition(tmp_path, pins=pins), capsys)
        assert status == 1, name
        assert check in failed(output), (name, failed(output))


def test_feedthrough_out_height_fails(tmp_path, capsys):
    pins = chan_pins()
    pins["ft_out_data[1]"] = ("M4", 0.042, 3.2)
    status, output = run(write_partition(tmp_path, pins=pins), capsys)
    assert status == 1
    assert failed(output) == ["feed-out-height"]


def test_missing_file_fails(tmp_path, capsys):
    argv = write_partition(tmp_path)
    os.remove(argv[2])
    status, output = run(argv, capsys)
    assert status == 1
    assert "cannot read" in output

    argv = write_top(tmp_path)
    os.remove(argv[argv.index("--abstract") + 1])
    status, output = run(argv, capsys)
    assert status == 1
    assert "cannot read" in output


def test_unreadable_def_fails(tmp_path, capsys):
    argv = write_partition(tmp_path)
    (tmp_path / "6_final.def").write_text("VERSION 5.8 ;\nDESIGN wdb_chan ;\nEND DESIGN\n")
    status, output = run(argv, capsys)
    assert status == 1
    assert "FAIL" in output


def test_top_passes(tmp_path, capsys):
    status, output = run(write_top(tmp_path), capsys)
    print(output)
    assert status == 0, failed(output)
    assert "1 of 10 standard cells SLVT, 10.0%" in output
    assert "17 of 74 standard cells SLVT, 23.0%" in output
    assert "u_chan0 to u_chan1 11.016 um" in output


def test_top_slvt_over_limit_fails(tmp_path, capsys):
    argv = write_top(tmp_path)
    text = (tmp_path / "top.def").read_text().replace("AND2x2_ASAP7_75t_R", "AND2x2_ASAP7_75t_SL")
    (tmp_path / "top.def").write_text(text)
    status, output = run(argv, capsys)
    assert status == 1
    assert failed(output) == ["slvt", "slvt-block"]


def test_channel_too_wide_fails(tmp_path, capsys):
    origins = dict(TOP_ORIGINS, u_chan0=(0.296, "N"))
    status, output = run(write_top(tmp_path, origins=origins), capsys)
    assert status == 1
    assert "channels" in failed(output)
    assert "u_chan0 to u_chan1 12.016 um" in output


def test_channel_too_narrow_fails(tmp_path, capsys):
    origins = dict(TOP_ORIGINS, u_chan3=(147.696, "FN"))
    status, output = run(write_top(tmp_path, origins=origins), capsys)
    assert status == 1
    assert "channels" in failed(output)
    assert "u_chan2 to u_chan3 0.000 um" in output


def test_spine_too_narrow_fails(tmp_path, capsys):
    origins = dict(TOP_ORIGINS, u_chan2=(112.312, "FN"), u_chan3=(143.328, "FN"))
    status, output = run(write_top(tmp_path, origins=origins), capsys)
    assert status == 1
    assert "spine" in failed(output)


def test_top_wire_outside_band_fails(tmp_path, capsys):
    wires = [["M6 ( 40000 7332 ) ( 60000 * )"]]
    status, output = run(write_top(tmp_path, wires=wires), capsys)
    assert status == 1
    assert failed(output) == ["band-use"]


def test_top_port_order_faults_fail(tmp_path, capsys):
    pins = top_pins(TOP_ORIGINS)
    pins["apb_psel"] = ("M5", 58.0, TOP_DIE[1] - 0.042)
    pins["cs1_offer_valid"] = ("M5", 10.0, TOP_DIE[1] - 0.042)
    status, output = run(write_top(tmp_path, pins=pins), capsys)
    assert status == 1
    assert failed(output) == ["link-phy-pins", "pin-sides", "spine-order"]


def test_pin_order_document(tmp_path, capsys):
    top_argv = write_top(tmp_path)
    output_path = tmp_path / "pin_order.rst"
    argv = ["pin-order", "--def", top_argv[2], "--partition-def", top_argv[4], "--output", str(output_path)]
    status, output = run(argv, capsys)
    assert status == 0, output
    document = output_path.read_text()
    assert "``cs_offer[0:1]``" in document
    assert "``cs2_offer[1:0]``" in document
    assert ".. table:: East edge, south to north" in document
    assert "The east and west edges carry no pins." in document

    (tmp_path / "top.def").write_text("VERSION 5.8 ;\nEND DESIGN\n")
    status, output = run(argv, capsys)
    assert status == 1


def test_bus_rows():
    pins = {}
    for k, y in enumerate([1.0, 1.1, 1.3, 1.2, 1.4]):
        pins["ft_in_data[%d]" % k] = {"x": 0.0, "y": y, "layer": "M6"}
    for k, y in enumerate([1.0, 1.1, 20.0, 20.1]):
        pins["in_data[%d]" % k] = {"x": 0.0, "y": y, "layer": "M4"}
    names = [check_targets.run_name(run) for run in check_targets.pin_runs(pins, "east")]
    assert names == ["``ft_in_data[0:4]`` (mixed)", "``in_data[0:1]``", "``in_data[2:3]``"]


# Recovery targets

def recovery_defs(tmp_path, count=1000, hold=10, ties=2, tie_fanout=20, spares=1, slvt=0):
    """A partition of count cells and a top of as many with four placements, ties and spare groups."""
    def cells(prefix_hold):
        components = [("hold%d" % k, "HB1xp67_ASAP7_75t_R", ("PLACED", 1.0, 1.0, "N")) for k in range(prefix_hold)]
        components += [("cell%d" % k, "AND2x2_ASAP7_75t_SL" if k < slvt else "AND2x2_ASAP7_75t_R",
                        ("PLACED", 1.0, 1.0, "N")) for k in range(count - prefix_hold - ties)]
        for group in range(spares):
            components += [("spare_%d_%s" % (group, role), master, ("FIXED", 2.0, 2.0, "N"))
                           for role, master in [("tie", "TIELOx1_ASAP7_75t_R"), ("nand_0", "NAND2x1_ASAP7_75t_R"),
                                                ("inv_0", "INVx2_ASAP7_75t_R"), ("flop", "DFFHQNx1_ASAP7_75t_R"),
                                                ("buf", "BUFx4f_ASAP7_75t_R"), ("mux", "AO22x1_ASAP7_75t_R"),
                                                ("nor_0", "NOR2x1_ASAP7_75t_R"), ("nand_1", "NAND2x1_ASAP7_75t_R"),
                                                ("nor_1", "NOR2x1_ASAP7_75t_R"), ("inv_1", "INVx2_ASAP7_75t_R")]]
        return components

    partition = tmp_path / "chan.def"
    partition.write_text(def_text("wdb_chan", (20.0, 20.0), components=cells(hold)))
    top_cells = cells(hold) + [("u_chan%d" % k, "wdb_chan", ("FIXED", 30.0 * k, 0.0, "N")) for k in range(4)]
    top_cells += [("tie%d" % k, "TIELOx1_ASAP7_75t_L", ("PLACED", 1.0, 1.0, "N")) for k in range(ties)]
    text = def_text("opuwo_wdb", (200.0, 20.0), components=top_cells)
    nets = ["    - tied%d ( tie%d L ) %s + USE SIGNAL ;" % (k, k, " ".join("( u_chan0 ft_in_data[%d] )" % (k * 30 + n)
                                                                      for n in range(tie_fanout)))
            for k in range(ties)]
    text = text.replace("NETS 0 ;\nEND NETS", "NETS %d ;\n%s\nEND NETS" % (ties, "\n".join(nets)))
    top = tmp_path / "top.def"
    top.write_text(text)
    return ["recovery", "--def", str(top), "--partition-def", str(partition)]


def test_recovery_passes(tmp_path, capsys):
    status, output = run(recovery_defs(tmp_path), capsys)
    assert status == 0, failed(output)
    assert "10 spare cells in 1 groups, 1.00% of 1000 cells" in output
    assert "4992 placed standard cells without spares" in output


def test_recovery_faults_fail(tmp_path, capsys):
    status, output = run(recovery_defs(tmp_path, count=4000, hold=3000, tie_fanout=21, spares=0, slvt=300), capsys)
    assert status == 1
    assert failed(output) == ["hold-cells-partition", "hold-cells-top", "slvt-top", "spares-partition",
                              "spares-top", "ties"]


def test_recovery_block_over_limit_fails(tmp_path, capsys):
    argv = recovery_defs(tmp_path)
    monkey = check_targets.BLOCK_CELL_LIMIT
    check_targets.BLOCK_CELL_LIMIT = 4991
    try:
        status, output = run(argv, capsys)
    finally:
        check_targets.BLOCK_CELL_LIMIT = monkey
    assert status == 1
    assert failed(output) == ["block-cells"]


def test_recovery_pending_miss_stays_open(tmp_path, capsys):
    pending = tmp_path / "pending"
    pending.write_text("wdb_chan:record   a row of sign-off's own\nspares-partition   none\nspares-top   none\n")
    status, output = run(recovery_defs(tmp_path, spares=0) + ["--pending", str(pending)], capsys)
    assert status == 0, failed(output)
    assert "OPEN  spares-top" in output


def test_recovery_pending_row_that_passes_fails(tmp_path, capsys):
    pending = tmp_path / "pending"
    pending.write_text("spares-top   no spare cells yet\n")
    status, output = run(recovery_defs(tmp_path) + ["--pending", str(pending)], capsys)
    assert status == 1
    assert failed(output) == ["spares-top"]

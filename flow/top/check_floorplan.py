#!/usr/bin/env python3
"""Holds the placed top and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import defread  # noqa: E402
from check_floorplan import Check, edge_of, read_settings  # noqa: E402

# targets of the statement of work and the plan
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
TILE_CHANNEL = 12.0
SRAM_CHANNEL = 20.0
PIN_EDGES = [
    ("west", ["clk", "rst_n", "ring_clk", "ring_rst_n", "score_*", "ring_in_*", "ring_out_*", "scan_*"]),
    ("south", ["fill_*", "act_in_*"]),
    ("north", ["act_out_*"]),
    ("east", ["res_*"]),
]
SRAM_ORIENT = {"west": "FN", "east": "N"}
TILE_ORIENT = "N"
COMPUTE_CHAINS = 8
SRAM = "fakeram_256x128"

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
LATCH = re.compile(r"^DLLx\d")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INVx")


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="*", default=os.environ.get("FLOW_CELL_LEFS", "").split()
                        + os.environ.get("FLOW_MACRO_LEFS", "").split())
    args = parser.parse_args()
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = limits["routing"]["top_layer"]
    design = defread.read_def(args.def_path)
    sizes = defread.read_lef_sizes(args.lef)
    missing = sorted({c.master for c in design.components.values()} - set(sizes))
    if missing:
        sys.exit(f"no LEF gives the size of {', '.join(missing[:5])}: name the cell and macro LEFs with --lef")
    units = design.units
    check = Check()

    # settings
    check.expect(layer_number(settings["max_routing_layer"]) <= layer_number(top_layer), "top routing layer setting",
                 f"{settings['max_routing_layer']}, limit {top_layer}")
    for name in ("pin_layer_horizontal", "pin_layer_vertical", "min_clock_layer"):
        check.expect(layer_number(settings[name]) <= layer_number(top_layer), f"{name} setting", settings[name])
    check.expect(float(settings["tile_channel"]) <= TILE_CHANNEL, "tile channel setting", settings["tile_channel"])
    check.expect(float(settings["sram_channel"]) >= SRAM_CHANNEL, "SRAM channel setting", settings["sram_channel"])

    # outline
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT, "die aspect",
                 f"{(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um, {aspect:.4f}")

    # macros: every tile in grid position and orientation, every SRAM pair by its grid row
    def box(component):
        width, height, _ = sizes[component.master]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component.place
        return x, y, x + round(width * units), y + round(height * units)

    tiles, srams = {}, {}
    for name, component in design.components.items():
        match = re.fullmatch(r"u_tile_r(\d)_c(\d)", plain(name))
        if match:
            tiles[(int(match.group(1)), int(match.group(2)))] = component
        match = re.fullmatch(r"u_sram_(\d)\.\S+", plain(name))
        if match and component.master == SRAM:
            srams[int(match.group(1))] = component
    check.expect(len(tiles) == 16 and len(srams) == 8, "macros found", f"{len(tiles)} tiles, {len(srams)} SRAMs")
    if len(tiles) != 16 or len(srams) != 8:
        return 1
    unplaced = [plain(c.name) for c in list(tiles.values()) + list(srams.values()) if c.status not in ("FIXED", "FIRM")]
    check.expect(not unplaced, "macros placed", ", ".join(unplaced))
    wrong = [plain(c.name) for c in tiles.values() if c.orient != TILE_ORIENT]
    wrong += [plain(srams[n].name) for n in range(4) if srams[n].orient != SRAM_ORIENT["west"]]
    wrong += [plain(srams[n].name) for n in range(4, 8) if srams[n].orient != SRAM_ORIENT["east"]]
    check.expect(not wrong, "macro orientation", ", ".join(wrong) if wrong else "tiles R0, SRAMs 0 to 3 MY, 4 to 7 R0")

    boxes = {key: box(component) for key, component in tiles.items()}
    faults = []
    for (r, c), (bx0, by0, bx1, by1) in boxes.items():
        if r < 3:
            right = boxes[(r + 1, c)]
            gap = (right[0] - bx1) / units
            if right[1] != by0 or not 0 < gap <= TILE_CHANNEL:
                faults.append(f"r{r}_c{c} to r{r + 1}_c{c}: {gap:.3f} um")
        if c < 3:
            above = boxes[(r, c + 1)]
            gap = (above[1] - by1) / units
            if above[0] != bx0 or not 0 < gap <= TILE_CHANNEL:
                faults.append(f"r{r}_c{c} to r{r}_c{c + 1}: {gap:.3f} um")
    check.expect(not faults, "tile array and channels", "; ".join(faults) if faults else
                 f"4 x 4, query row by x and column group by y, channels at most {TILE_CHANNEL} um")

    faults = []
    array_x0 = min(b[0] for b in boxes.values())
    for c in range(4):
        west, east = box(srams[c]), box(srams[c + 4])
        channel = (east[0] - west[2]) / units
        row = boxes[(0, c)]
        if channel < SRAM_CHANNEL or east[2] > array_x0:
            faults.append(f"pair {c}: channel {channel:.2f} um")
        if west[3] <= row[1] or west[1] >= row[3] or east[1] != west[1]:
            faults.append(f"pair {c} not beside grid row {c}")
    check.expect(not faults, "SRAM pairs", "; ".join(faults) if faults else
                 f"SRAM c west and c+4 east of a channel of at least {SRAM_CHANNEL} um, beside grid row c")

    # keep-outs around the macros
    halo_x = round(float(settings["macro_halo_x"]) * units)
    halo_y = round(float(settings["macro_halo_y"]) * units)
    keep_outs = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)
                 for b in list(boxes.values()) + [box(s) for s in srams.values()]]
    inside = []
    for name, component in design.components.items():
        if not STANDARD_CELL.search(component.master) or component.place is None:
            continue
        cx0, cy0, cx1, cy1 = box(component)
        if any(cx0 < k[2] and cx1 > k[0] and cy0 < k[3] and cy1 > k[1] for k in keep_outs):
            inside.append(plain(name))
    check.expect(not inside, "macro keep-outs", f"{len(inside)} cells inside, first {inside[0]}" if inside else
                 f"no cell within {settings['macro_halo_x']} x {settings['macro_halo_y']} um of a macro")

    # pins by interface edge, on layers up to the top routing layer
    misplaced, high = [], []
    for name, pin in design.pins.items():
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((edge for edge, patterns in PIN_EDGES if any(fnmatch.fnmatch(name, p) for p in patterns)), None)
        boxes_of = pin.boxes()
        edge = edge_of(boxes_of[0], design.die) if boxes_of else None
        if wanted is None or edge != wanted:
            misplaced.append(f"{name} on {edge}, wanted {wanted}")
        if any(layer_number(layer) > layer_number(top_layer) for layer in pin.layers):
            high.append(f"{name} on {','.join(pin.layers)}")
    check.expect(not misplaced, "pin sides", "; ".join(misplaced[:5]) if misplaced else
                 "west: clocks, resets, scores, ring, scan; south: fill, act_in; north: act_out; east: results")
    check.expect(not high, "pin layers", "; ".join(high[:5]) if high else f"all at or under {top_layer}")
    wires = sorted(layer for layer in design.net_layers if layer_number(layer) > layer_number(top_layer))
    check.expect(not wires, "signal wires", ", ".join(wires) if wires else f"none above {top_layer}")

    # scan chains
    pin_nets = {}
    drivers = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pin_nets.setdefault((owner, pin), []).append(net)
            if owner == "PIN" and design.pins[pin].direction == "INPUT":
                drivers[net] = ("PIN", pin)
            elif owner in design.components and pin in ("Y", "QN", "Q", "GCLK") or re.match(r"(res_|scan_out)", pin):
                if owner != "PIN":
                    drivers[net] = (owner, pin)

    def clock_of(owner):
        net = pin_nets.get((owner, "CLK"), [None])[0]
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = design.components[source].master
            if CLOCK_GATE.match(master):
                net = pin_nets.get((source, "CLK"), [None])[0]
            elif BUFFER.match(master) or INVERTER.match(master):
                net = pin_nets.get((source, "A"), [None])[0]
            else:
                return None
        return None

    def next_element(net):
        """The scan input that a net feeds, through buffers and inverters, as (owner, pin)."""
        pending, seen = [net], set()
        found = []
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design.nets.get(current, []):
                if owner == "PIN":
                    if pin.startswith(settings["scan_out_port"] + "["):
                        found.append((owner, pin))
                    continue
                master = design.components[owner].master
                if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    pending.extend(pin_nets.get((owner, "Y"), []))
                elif (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D") \
                        or (owner in {t.name for t in tiles.values()} and pin.startswith(settings["scan_in_port"] + "[")):
                    found.append((owner, pin))
        return found

    scan_flops = {name for name, component in design.components.items() if SCAN_FLOP.match(component.master)}
    on_chain = {}
    tile_names = {t.name: key for key, t in tiles.items()}
    ring_chain = int(settings["ring_chain"])
    for chain in range(COMPUTE_CHAINS + 1):
        start, end = f"{settings['scan_in_port']}[{chain}]", f"{settings['scan_out_port']}[{chain}]"
        clock = "ring_clk" if chain == ring_chain else "clk"
        net = design.pins[start].net if start in design.pins else None
        flops, tiles_passed, latches, fault, last = [], [], 0, None, None
        for _ in range(len(design.components) + 1):
            found = next_element(net) if net else []
            if len(found) != 1:
                fault = f"net {net} feeds {len(found)} scan elements"
                break
            owner, pin = found[0]
            if owner == "PIN":
                if pin != end:
                    fault = f"ends at {pin}"
                break
            master = design.components[owner].master
            if owner in tile_names:
                index = pin[pin.index("[") + 1:-1]
                tiles_passed.append((tile_names[owner], int(index)))
                net = pin_nets.get((owner, f"{settings['scan_out_port']}[{index}]"), [None])[0]
            elif LATCH.match(master):
                latches += 1
                net = pin_nets.get((owner, "Q"), [None])[0]
            else:
                if owner in on_chain:
                    fault = f"{plain(owner)} is on chains {on_chain[owner]} and {chain}"
                    break
                on_chain[owner] = chain
                flops.append(owner)
                if clock_of(owner) != clock:
                    fault = f"{plain(owner)} is clocked by {clock_of(owner)}, not {clock}"
                    break
                last = owner
                net = pin_nets.get((owner, "QN"), [None])[0]
        else:
            fault = "no end"
        if fault is None and chain != ring_chain:
            grid_row, tile_chain = chain // 2, chain % 2
            wanted = [((r, grid_row), tile_chain) for r in range(4)]
            if tiles_passed != wanted or latches < 4:
                fault = f"passes {tiles_passed} with {latches} lock-up latches, wanted {wanted}"
        if fault is None and chain == ring_chain and tiles_passed:
            fault = "passes tiles"
        if fault is None and last and fnmatch.fnmatch(plain(last), settings["sync_first_stage"]):
            fault = f"ends on the synchronizer stage {plain(last)}"
        check.expect(fault is None, f"scan chain {chain}", fault or
                     f"{len(flops)} top flops on {clock}, {len(tiles_passed)} tile chains, {latches} lock-up latches")
    off = sorted(plain(name) for name in scan_flops - set(on_chain))
    check.expect(not off, "every flop on a chain", f"{len(off)} off, first {off[0]}" if off else f"{len(scan_flops)} flops")
    plain_flops = sorted(plain(name) for name, c in design.components.items()
                         if re.match(r"^DFF|^DHL", c.master))
    check.expect(not plain_flops, "scan flops only", ", ".join(plain_flops[:5]))

    # utilization, for the record
    free = (x1 - x0) * (y1 - y0) / units ** 2
    cells = sum(sizes[c.master][0] * sizes[c.master][1] for c in design.components.values()
                if c.master in sizes and STANDARD_CELL.search(c.master) and not PHYSICAL_CELL.match(c.master))
    macros = sum((b[2] - b[0]) * (b[3] - b[1]) for b in list(boxes.values()) + [box(s) for s in srams.values()]) / units ** 2
    print(f"NOTE cell area {cells:.1f} um2, {100 * cells / (free - macros):.1f}% of the die that the macros leave")

    print(f"{'FAIL' if check.failures else 'PASS'} {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Picture of a metal-only ECO: the die, the SRAMs, the spare cells in use and the wires of the changed nets."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COLORS = {'M1': 0x808080, 'M2': 0x3070ff, 'M3': 0x00b050, 'M4': 0xff8000, 'M5': 0xe00000}


def def_section(text, name):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
    if not match:
        raise SystemExit(f'eco picture: no {name} section')
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('nets')
    parser.add_argument('patch')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', default=[])
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r'^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', open(lef).read(),
                                              re.S | re.M):
            sizes[name] = (round(float(width) * units), round(float(height) * units))

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('eco')
    names = dict(enumerate(['die', 'macro', 'spare'] + list(COLORS), 1))
    layers = {name: layout.layer(number, 0, name) for number, name in names.items()}
    top.shapes(layers['die']).insert(db.Box(*die))

    # SRAMS AND SPARES IN USE
    spares = {line.split('\t')[0] for line in open(args.patch) if line.startswith('spare_')}
    placed = re.findall(r'^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', def_section(text, 'COMPONENTS'),
                        re.M)
    for name, master, x, y, orient in placed:
        x, y = int(x), int(y)
        if master in sizes:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            top.shapes(layers['macro']).insert(db.Box(x, y, x + width, y + height))
        elif name in spares:
            mark = units
            top.shapes(layers['spare']).insert(db.Box(x - mark, y - mark, x + 2 * mark, y + 2 * mark))

    # WIRES OF THE CHANGED NETS
    wanted = {name.strip() for name in open(args.nets) if name.strip()}
    half = units // 8
    drawn = 0
    for entry in re.split(r'\n\s*- ', def_section(text, 'NETS')):
        name = entry.split(None, 1)[0] if entry.strip() else ''
        if name.replace('\\', '') not in wanted:
            continue
        for layer, body in re.findall(r'(?:ROUTED|NEW) (M\d) (.*?)(?=\n\s*NEW|\s*;|\n\s*\+)', entry, re.S):
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', body)
            previous = None
            for x, y in points:
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous and layer in layers:
                    box = db.Box(min(previous[0], x) - half, min(previous[1], y) - half,
                                 max(previous[0], x) + half, max(previous[1], y) + half)
                    top.shapes(layers[layer]).insert(box)
                    drawn += 1
                previous = (x, y)

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    fixed = {'die': 0x000000, 'macro': 0x9090c0, 'spare': 0x000000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = names[properties.source_layer]
        color = fixed.get(name, COLORS.get(name, 0x000000))
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if name == 'die' else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    width = 900
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, width, height)
    print(f'eco picture: {drawn} wire segments of {len(wanted)} nets, {len(spares)} spares, {args.output}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"case: {text}")
    sys.exit(1)


# DEF EDITS
def edit_def(source, target, name, change):
    pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+)(\S+)(.*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
    step = None
    done = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            words = line.split()
            if step is None and words[:1] == ["ROW"] and "STEP" in words:
                step = int(words[words.index("STEP") + 1])
            match = None if done else pattern.match(line)
            if match:
                head, master, middle, x, gap, y, tail = match.groups()
                if change == "move":
                    if step is None:
                        fail("no ROW with a STEP ahead of the components")
                    x = str(int(x) + step)
                    print(f"case: {name} moved by one site ({step} units) to x {x}")
                else:
                    resized = re.sub(r"x(\d+)(p\d+)?_", lambda size: f"x{int(size.group(1)) + 1}_", master, count=1)
                    print(f"case: {name} from {master} to {resized}")
                    master = resized
                line = f"{head}{master}{middle}{x}{gap}{y}{tail}\n"
                done = True
            writer.write(line)
    if not done:
        fail(f"no placed component {name} in {source}")


# GDS EDITS
def edit_gds(source, target, change, layer_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()

    if change == "move_shape":
        number, datatype = (int(value) for value in layer_name.split("/"))
        layer = layout.find_layer(number, datatype)
        if layer is None or top.shapes(layer).is_empty():
            fail(f"the top cell has no shape on {layer_name}")
        shape = min(top.shapes(layer).each(), key=lambda item: (item.bbox().left, item.bbox().bottom, str(item)))
        before = str(shape)
        shape.transform(db.Trans(4, 0))
        print(f"case: {before} on {layer_name} moved east by 4 database units ({4 * layout.dbu * 1000:g} nm)")

    else:
        for cell in layout.each_cell():
            for layer in layout.layer_indexes():
                shapes = cell.shapes(layer)
                if shapes.is_empty():
                    continue
                saved = db.Shapes()
                saved.insert(shapes)
                shapes.clear()
                for shape in reversed(list(saved.each())):
                    shapes.insert(shape)
            instances = [instance.cell_inst.dup() for instance in cell.each_inst()]
            cell.clear_insts()
            for instance in reversed(instances):
                cell.insert(instance)
        print("case: the shapes and instances of every cell written in the reverse of the order read")

    layout.write(str(target))


def main():
    parser = argparse.ArgumentParser(description="Write an edited copy of a final DEF or GDS for a digest case.")
    parser.add_argument("edit", choices=["move_instance", "resize_instance", "move_shape", "reorder_shapes"])
    parser.add_argument("argument", nargs="?", help="instance or GDS layer (number/datatype) to edit")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True, help="prefix of the edited file")
    args = parser.parse_args()

    if args.edit in ("move_instance", "resize_instance"):
        edit_def(args.def_path, args.out.with_suffix(".def"), args.argument, args.edit.split("_")[0])
    else:
        edit_gds(args.gds, args.out.with_suffix(".gds"), args.edit, args.argument)
    return 0


if __name__ == "__main__":
    sys.exit(main())

# klayout -b -rd top=TOP.gds -rd block=BLOCK.gds -rd cell=NAME -r gds_merged.py
import sys

import pya


def fail(message):
    print(f"FAIL gds_merged {cell}: {message}")
    sys.exit(1)


def layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def region(layout, cell_index, layer):
    if layer is None:
        return pya.Region()
    return pya.Region(layout.cell(cell_index).shapes(layer))


top_layout = pya.Layout()
top_layout.read(top)
block_layout = pya.Layout()
block_layout.read(block)

block_cell = block_layout.cell(cell)
if block_cell is None:
    fail(f"{block} has no cell {cell}")
merged = top_layout.cell(cell)
if merged is None:
    fail(f"{top} has no cell {cell}")
instances = sum(1 for _ in merged.each_parent_inst())
if instances == 0:
    fail(f"{top} never places {cell}")

# Cells that both levels use are merged by name, so their shapes come twice in the top
# and a plain count differs. Each cell's geometry is compared layer by layer instead.
top_layers = layers(top_layout)
block_layers = layers(block_layout)
compared = 0
for index in block_cell.called_cells() + [block_cell.cell_index()]:
    name = block_layout.cell(index).name
    twin = top_layout.cell(name)
    if twin is None:
        fail(f"{top} has no cell {name}")
    for key, layer in block_layers.items():
        difference = region(block_layout, index, layer) ^ region(top_layout, twin.cell_index(), top_layers.get(key))
        if not difference.is_empty():
            fail(f"cell {name} differs on layer {key[0]}/{key[1]}")
    compared += 1

if merged.dbbox() != block_cell.dbbox():
    fail(f"outline {merged.dbbox()} in {top}, {block_cell.dbbox()} in {block}")
print(f"PASS gds_merged {cell}: {instances} instances, {compared} cells alike, outline {merged.dbbox()}")

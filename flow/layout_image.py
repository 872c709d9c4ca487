# Picture of a placed layout: die, cells, macros, keep-outs and pins, from its DEF

import os

import pya

flow = os.environ['FLOW_HOME'] + '/platforms/ihp-sg13g2/lef/'
sram = os.environ['PDK_ROOT'] + '/ihp-sg13g2/libs.ref/sg13g2_sram/lef/'
opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.lef_files = [flow + 'sg13g2_tech.lef', flow + 'sg13g2_stdcell.lef',
                 sram + 'RM_IHPSG13_2P_256x32_c2_bm_bist.lef', sram + 'RM_IHPSG13_1P_256x64_c2_bm_bist.lef']
cfg.produce_special_routing = False
cfg.produce_routing = False
cfg.macro_resolution_mode = 1
source = pya.Layout()
source.read(def_file, opt)
top = source.top_cell()

def find(number, datatype):
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.layer == number and info.datatype == datatype:
            return index
    return None

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell('placed')
layers = {name: picture.layer(pya.LayerInfo(number, 0)) for number, name in enumerate(['die', 'cells', 'macros', 'blockages', 'pins'])}
canvas.shapes(layers['die']).insert(top.bbox())
for inst in top.each_inst():
    if not inst.cell.name.startswith(('sg13g2_', 'RM_IHPSG13_')):
        continue
    box = inst.bbox()
    kind = 'macros' if inst.cell.name.startswith('RM_IHPSG13_') else 'cells'
    canvas.shapes(layers[kind]).insert(box)
blockages = find(21, 0)
if blockages is not None:
    canvas.shapes(layers['blockages']).insert(top.shapes(blockages))
for number in (9, 11):
    pins = find(number, 2)
    if pins is not None:
        canvas.shapes(layers['pins']).insert(top.shapes(pins))

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.show_layout(picture, False)
view.clear_layers()
for name, frame, fill, pattern in [('die', 0x000000, 0xffffff, 1), ('blockages', 0xd08020, 0xf0c080, 5),
                                   ('cells', 0x3050a0, 0x7090d0, 0), ('macros', 0x404040, 0xa0a0a0, 0),
                                   ('pins', 0xd00000, 0xd00000, 0)]:
    props = pya.LayerPropertiesNode()
    props.source = '%d/0' % picture.get_info(layers[name]).layer
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(int(width) * top.bbox().height() / top.bbox().width()) + 20)

# Spare map: the placed cells of a final database from its DEF, with the spare islands in red
# and the spares that a change in metal took in green (make spare-map-png)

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
cfg.instance_property_name = 1
source = pya.Layout()
source.read(def_file, opt)
top = source.top_cell()
used = set(name for name in os.environ.get('SPARE_MAP_USED', '').split() if name)

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell('spares')
layers = {name: picture.layer(pya.LayerInfo(number, 0))
          for number, name in enumerate(['die', 'cells', 'macros', 'spares', 'used'])}
canvas.shapes(layers['die']).insert(top.bbox())
counts = {'spares': 0, 'used': 0}
for inst in top.each_inst():
    if not inst.cell.name.startswith(('sg13g2_', 'RM_IHPSG13_')):
        continue
    name = inst.property(1)
    box = inst.bbox()
    if inst.cell.name.startswith('RM_IHPSG13_'):
        kind = 'macros'
    elif name is not None and str(name).startswith('spare_'):
        kind = 'used' if str(name) in used else 'spares'
        counts[kind] += 1
        # the islands are small against the strip: draw each spare 3 um larger on every side
        box = box.enlarged(int(3 / source.dbu), int(3 / source.dbu))
    else:
        kind = 'cells'
    canvas.shapes(layers[kind]).insert(box)
if counts['spares'] + counts['used'] == 0:
    raise SystemExit('spare map: no instance named spare_* in %s' % def_file)
if len(used) != counts['used']:
    raise SystemExit('spare map: %d of the %d used spares named were found' % (counts['used'], len(used)))

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.show_layout(picture, False)
view.clear_layers()
for name, frame, fill, pattern in [('die', 0x000000, 0xffffff, 1), ('cells', 0xc8c8d8, 0xdcdce8, 0),
                                   ('macros', 0x404040, 0xa0a0a0, 0), ('spares', 0xd00000, 0xe02020, 0),
                                   ('used', 0x008000, 0x00c000, 0)]:
    props = pya.LayerPropertiesNode()
    props.source = '%d/0' % picture.get_info(layers[name]).layer
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(int(width) * top.bbox().height() / top.bbox().width()) + 20)
print('spare map: %d spare cells, %d used, written to %s' % (counts['spares'] + counts['used'], counts['used'], out_file))

# PNG of the frc GDS in the kit's layer colors, drawn by KLayout
# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG [-rd height=900]
import os
import klayout.db as db
import klayout.lay as lay

height = int(globals().get("height", "900"))
colors = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["gds"], True)
view.load_layer_props(colors)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image_with_options(globals()["out"], int(height * box.width() / box.height()), height, 0, 1, 0,
                             box, False)

# ============================================================================
# picture_gds.py : routed ste from its final GDS
# ============================================================================

import os
import sys

import klayout.lay as klay

gds = os.environ.get("STE_GDS", "")
picture = os.environ.get("STE_PICTURE", "")
if not os.path.isfile(gds) or not picture:
    print(f"picture_gds: ERROR STE_GDS={gds!r} is no file or STE_PICTURE is not set", file=sys.stderr)
    sys.exit(1)

view = klay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 1200)

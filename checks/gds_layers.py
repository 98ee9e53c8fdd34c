# METAL AND VIA LAYERS
# The kit's metal and via layers, every datatype (drawing, pin, text and fill). Everything else is a base layer, whose
# masks a metal-only change must leave as they are.
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
                66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

# BASE LAYER NAMES
BASE_LAYERS = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 14: "pSD", 16: "DigiBnd", 25: "SRAM",
               28: "SalBlock", 31: "NWell", 32: "nBuLay", 36: "MIM", 39: "EdgeSeal", 40: "Substrate", 41: "dfpad",
               44: "ThickGateOx", 46: "PWell", 63: "TEXT", 99: "Recog", 111: "EXTBlock", 128: "PolyRes", 129: "Vmim",
               148: "NoRCX", 189: "prBoundary"}
PURPOSES = {0: "drawing", 2: "pin", 4: "boundary", 22: "filler", 23: "nofill", 25: "text", 31: "diode"}


def layer_name(layer, datatype):
    name = METAL_LAYERS.get(layer) or BASE_LAYERS.get(layer)
    if name is None:
        return "unnamed"
    return "%s.%s" % (name, PURPOSES.get(datatype, "datatype%d" % datatype))

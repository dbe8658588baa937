"""Database access and reporting shared by the measurement scripts"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # Plain Python has no odb, so run the script again inside OpenROAD's own
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit"] + sys.argv)

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEF_FILES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram7_256x256.lef",
]

PHYSICAL_NAME = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPE = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def figure(name, value):
    if isinstance(value, float):
        value = f"{value:.4g}"
    print(f"FIGURE {name} {value}", flush=True)


def open_block(path):
    """Block of an .odb, or of a .def read over the kit's LEFs (test cases)"""
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        for name in LEF_FILES:
            odb.read_lef(db, os.path.join(KIT_LEF, name))
        odb.read_def(db.getTech(), path)
    else:
        fail(f"cannot read {path}: neither .odb nor .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def is_physical(master):
    """Fill, decap and tap cells, which no cell figure counts"""
    return bool(PHYSICAL_NAME.match(master.getName())) or master.getType() in PHYSICAL_TYPE


def standard_cells(block):
    """Instances that count as cells: neither macros nor physical-only cells"""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not is_physical(inst.getMaster())]


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Spare cells and their tie cells carry no function, so every figure of
# the function's cells counts them apart. A hierarchical name is judged by
# its last level.
SPARE_PREFIX = "spare_"


def is_spare(inst):
    return inst.getName().split("/")[-1].startswith(SPARE_PREFIX)


def function_cells(block):
    """A block's standard cells without its spare cells"""
    return [inst for inst in standard_cells(block) if not is_spare(inst)]

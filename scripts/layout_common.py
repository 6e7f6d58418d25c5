# Shared layout helpers

import fnmatch
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
SLICE_COUNT = 4

# Cells that hold no logic
EXCLUDED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
EXCLUDED_NAMES = ("sg13g2_fill_*", "sg13g2_decap_*", "*tap*", "*TAP*")


def flow_odb(level, stage="6_final"):
    return os.path.join(ROOT, "build", "flow", level, "results", "ihp-sg13g2", level, "base", f"{stage}.odb")


class CheckFailed(Exception):
    pass


def finish(name, failures):
    sys.stdout.flush()
    if failures:
        print(f"FAIL {name}: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS {name}")
    sys.exit(0)


def read_block(path):
    import odb
    if not os.path.isfile(path):
        raise CheckFailed(f"no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckFailed(f"{path} holds no block")
    return chip.getBlock()


def is_logic_cell(master, extra_patterns=()):
    if master.isBlock():
        return False
    kind = master.getType()
    if kind in EXCLUDED_TYPES or not kind.startswith("CORE"):
        return False
    name = master.getName()
    return not any(fnmatch.fnmatchcase(name, pattern) for pattern in EXCLUDED_NAMES + tuple(extra_patterns))


def is_placed(instance):
    return instance.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def master_area(master):
    return master.getWidth() * master.getHeight()

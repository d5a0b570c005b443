"""Layout inputs of each level"""

import glob
import os

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CORNERS = {"slow": "SS", "fast": "FF"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram7_256x32")

LEVELS = {
    "bank": {"design": "cmb_bank", "build": "build/bank", "signoff": "build/signoff/cmb_bank",
             "sdc": {"func": "constraints/cmb_bank_func.sdc", "shift": "constraints/cmb_bank_shift.sdc"}},
    "top": {"design": "cmb_top", "build": "build/top", "signoff": "build/signoff/cmb_top",
            "sdc": {"func": "constraints/cmb_top_func.sdc", "shift": "constraints/cmb_top_shift.sdc"}},
}


def first(paths):
    """The first path that exists, else the first one named."""
    return next((path for path in paths if os.path.isfile(path)), paths[0])


def final_def(level):
    entry = LEVELS[level]
    return first([f"{entry['signoff']}/layout/final.def", f"{entry['build']}/final.def"])


def final_netlist(level):
    entry = LEVELS[level]
    return first([f"{entry['signoff']}/layout/final.v", f"{entry['build']}/final.v"])


def signoff_spef(level, corner):
    return f"{LEVELS[level]['signoff']}/parasitics/{CORNERS[corner]}.spef"


def flow_spef(level):
    entry = LEVELS[level]
    return f"{entry['build']}/orfs/results/asap7/{entry['design']}/base/6_final.spef"


def lefs(level):
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    paths += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    if level == "top":
        paths.append("build/bank/views/cmb_bank.lef")
    return paths


def cell_libraries(corner):
    """Liberty of every cell group and threshold at one corner, and the macros' own views."""
    paths = []
    for threshold in THRESHOLDS:
        found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                              f"asap7sc7p5t_*_{threshold}_{CORNERS[corner]}_nldm_2*.lib*")))
        paths += found or [os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{threshold}_{CORNERS[corner]}")]
    paths += [os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib") for macro in MACROS]
    return paths


def partition_library(corner):
    return f"build/bank/views/cmb_bank_{corner}.lib"


def missing(paths):
    return [path for path in paths if not os.path.isfile(path)]

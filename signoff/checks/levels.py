"""Layout inputs of each level"""

import glob
import os

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CORNERS = {"slow": "SS", "fast": "FF"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram7_256x32")

# Release 1.1 (CHECKS_RELEASE=1.1) is checked on its metal-only change:
# its own build folders, patched design and sign-off runs. Release 2.0
# (CHECKS_RELEASE=2.0) is the 1.2 GHz grade, with its own folders and
# functional constraints.
RELEASE = os.environ.get("CHECKS_RELEASE", "1.0")
if RELEASE == "1.0":
    BUILDS, DESIGNS, SUFFIX, GRADE = ("build/bank", "build/top"), "designs", "", ""
elif RELEASE == "1.1":
    BUILDS, DESIGNS, SUFFIX, GRADE = ("build/eco/bank", "build/eco/top"), "build/eco/designs", "_eco", ""
elif RELEASE == "2.0":
    BUILDS, DESIGNS, SUFFIX, GRADE = ("build/bank1200", "build/top1200"), "build/grade/designs", "_1200mhz", "_1200mhz"
else:
    raise SystemExit(f"levels: no release {RELEASE}")

LEVELS = {
    level: {"design": design, "build": build, "signoff": f"build/signoff/{design}{SUFFIX}",
            "config": f"signoff/{design}{SUFFIX}.toml", "json": f"{DESIGNS}/{design}.json",
            "sdc": {"func": f"constraints/{design}{GRADE}_func.sdc", "shift": f"constraints/{design}_shift.sdc"}}
    for level, design, build in (("bank", "cmb_bank", BUILDS[0]), ("top", "cmb_top", BUILDS[1]))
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
        paths.append(f"{LEVELS['bank']['build']}/views/cmb_bank.lef")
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
    return f"{LEVELS['bank']['build']}/views/cmb_bank_{corner}.lib"


def netlists(level):
    """Final netlist of a level, else its placed one."""
    build = LEVELS[level]["build"]
    return [f"{build}/final.v", f"{build}/placed.v"]


def missing(paths):
    return [path for path in paths if not os.path.isfile(path)]

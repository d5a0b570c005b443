"""Layout inputs of each level"""

import glob
import os

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CORNERS = {"slow": "SS", "fast": "FF"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
MACROS = ("fakeram_256x128", "fakeram7_256x32")

# Release 1.1 (CHECKS_RELEASE=1.1) is checked on its metal-only change:
# its own build folders, patched design and sign-off runs.
RELEASE = os.environ.get("CHECKS_RELEASE", "1.0")
if RELEASE == "1.0":
    BUILD, DESIGNS, SUFFIX = "build", "designs", ""
elif RELEASE == "1.1":
    BUILD, DESIGNS, SUFFIX = "build/eco", "build/eco/designs", "_eco"
else:
    raise SystemExit(f"levels: no release {RELEASE}")

LEVELS = {
    level: {"design": design, "build": f"{BUILD}/{level}", "signoff": f"build/signoff/{design}{SUFFIX}",
            "config": f"signoff/{design}{SUFFIX}.toml", "json": f"{DESIGNS}/{design}.json",
            "sdc": {mode: f"constraints/{design}_{mode}.sdc" for mode in ("func", "shift")}}
    for level, design in (("bank", "cmb_bank"), ("top", "cmb_top"))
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

import argparse
import filecmp
import pathlib
import re
import sys

MODULE = re.compile(r"((?:\(\*[^\n]*\*\)\n)*)module (\S+)(.*?)^endmodule\n", re.S | re.M)
SOURCE = re.compile(r"\(\* src = \"([^\":]+):")
SOURCES = re.compile(r"\(\* src = [^\n]*\*\)")


def modules(path):
    text = pathlib.Path(path).read_text()
    found = {}
    for match in MODULE.finditer(text):
        source = SOURCE.search(match.group(1))
        header = match.group(3).split(";", 1)[0]
        found[match.group(2)] = {"text": match.group(0), "source": source.group(1) if source else None,
                                 "header": header}
    return text, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="the released RTL folder")
    parser.add_argument("--patched-rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = sorted(path.name for path in args.patched_rtl.iterdir() if path.is_file()
                     and not ((args.rtl / path.name).is_file() and filecmp.cmp(path, args.rtl / path.name, shallow=False)))
    print(f"merge: changed RTL files: {' '.join(changed) or 'none'}")
    # A package reaches every module that imports it.
    every = any(name.endswith("_pkg.sv") for name in changed)

    # ABC maps a module differently once other modules gain names, so the fresh synthesis of
    # the patched RTL also restructured rxfe_stats (69 more cells), which the patch leaves
    # alone. Such modules take their released synthesis here; sign-off still proves the
    # layout against the fresh one.
    _, released = modules(args.released)
    text, patched = modules(args.patched)
    kept = []
    for name, module in patched.items():
        source = pathlib.Path(module["source"]).name if module["source"] else None
        if every or source is None or source in changed or name not in released:
            continue
        if released[name]["header"] != module["header"]:
            sys.exit(f"merge: {name} has other ports in the released synthesis, though {source} is unchanged")
        text = text.replace(module["text"], released[name]["text"], 1)
        if SOURCES.sub("", released[name]["text"]) != SOURCES.sub("", module["text"]):
            kept.append(name)
    for name in sorted(set(released) - set(patched)):
        print(f"merge: {name} is only in the released synthesis")
    print(f"merge: released synthesis kept for {len(kept)} modules that came out differently: {' '.join(kept) or 'none'}")
    pathlib.Path(args.out).write_text(text)


main()

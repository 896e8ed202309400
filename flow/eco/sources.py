"""Copies rtl/ and tb/ under the ECO folder and applies the patches in eco/ to the copy."""
import argparse
import filecmp
import pathlib
import shutil
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("patches", type=pathlib.Path, nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        for folder in ("rtl", "tb"):
            shutil.copytree(args.root / folder, scratch / folder)
        for patch in args.patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-",
                                     "-i", str(patch.resolve())], cwd=scratch, capture_output=True, text=True)
            print(result.stdout, end="")
            if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
                print(result.stderr, end="")
                sys.exit(f"sources: {patch} does not apply cleanly")

        # Files are written only where their content changed, so that the ECO's stages
        # run again only when their sources did.
        wanted = {path.relative_to(scratch) for path in scratch.rglob("*") if path.is_file()}
        for name in sorted(wanted):
            target = args.out / name
            if not target.exists() or not filecmp.cmp(scratch / name, target, shallow=False):
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(scratch / name, target)
                print(f"sources: wrote {target}")
        if args.out.exists():
            for path in args.out.rglob("*"):
                if path.is_file() and path.relative_to(args.out) not in wanted:
                    path.unlink()
                    print(f"sources: removed {path}")


main()

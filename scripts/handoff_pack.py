import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

COLUMNS = ["file", "bytes", "sha256", "target", "made_by", "source"]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_stamp(path):
    try:
        text = Path(path).read_text().strip()
    except OSError as error:
        raise HandoffError(f"no layout stamp: {error}") from None
    if not text:
        raise HandoffError(f"the layout stamp {path} is empty")
    return text


def check_sources(views):
    failures = []
    names = [view[0] for view in views]
    for name in sorted({name for name in names if names.count(name) > 1}):
        failures.append(f"{name} is named twice")
    for name, _, _, source in views:
        path = Path(source)
        if not path.is_file():
            failures.append(f"{name}: {source} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: {source} is empty")
    return failures


def copy(source, destination):
    shutil.copyfile(source, destination)
    size = Path(destination).stat().st_size
    if size != Path(source).stat().st_size:
        raise HandoffError(f"{source} changed while it was copied")
    return size


def work_tree_commit():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0 or not head.stdout.strip():
        raise HandoffError(f"no commit for the manifest: {head.stderr.strip()}")
    # like git describe --dirty, only tracked files count; no-optional-locks leaves the index untouched
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode != 0:
        raise HandoffError(f"no state of the work tree for the manifest: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def stage(args):
    failures = check_sources(args.view + [["layout DEF", "", "", args.layout]])
    if failures:
        raise HandoffError("\n".join(failures))
    stamp = read_stamp(args.stamp)
    folder = Path(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copy(args.layout, args.layout_copy)
    rows = []
    for name, target, made_by, source in args.view:
        size = copy(source, folder / name)
        rows.append([name, str(size), sha256(folder / name), target, made_by, source])

    # the back end may rewrite its views meanwhile: a new stamp, or a view older than the stamp, which is then
    # left from an earlier layout or not yet rewritten, means the copies do not belong together
    if read_stamp(args.stamp) != stamp:
        raise HandoffError("the final layout changed while its views were copied")
    # a view of synthesis, such as the register record, comes before the layout, and one newer than the stamp
    # is from a synthesis that this layout was not built from
    stamp_time = os.stat(args.stamp).st_mtime
    stale = [source for _, target, _, source in args.view + [["", "final", "", args.layout]]
             if target != "synth" and os.stat(source).st_mtime < stamp_time]
    if stale:
        raise HandoffError("older than the layout's stamp, so from another layout: " + " ".join(stale))
    later = [source for _, target, _, source in args.view if target == "synth" and os.stat(source).st_mtime > stamp_time]
    if later:
        raise HandoffError("newer than the layout's stamp, so from a later synthesis: " + " ".join(later))

    with open(args.rows, "w") as table:
        table.write(f"layout_stamp\t{stamp}\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"{len(rows)} views of layout {stamp[:12]} copied to {folder}")


def finish(args):
    lines = Path(args.rows).read_text().splitlines()
    if not lines or not lines[0].startswith("layout_stamp\t"):
        raise HandoffError(f"{args.rows} does not start with the layout stamp")
    stamp = lines[0].split("\t", 1)[1]
    rows = [line.split("\t") for line in lines[1:]]
    if not rows or any(len(row) != len(COLUMNS) for row in rows):
        raise HandoffError(f"{args.rows} is not a table of {len(COLUMNS)} columns")
    folder = Path(args.stage)
    for name, size, digest, *_ in rows:
        path = folder / name
        if not path.is_file() or str(path.stat().st_size) != size or sha256(path) != digest:
            raise HandoffError(f"{path} is no longer the copy that was made")
    failures = check_sources(args.view)
    if failures:
        raise HandoffError("\n".join(failures))
    for name, target, made_by, source in args.view:
        size = copy(source, folder / name)
        rows.append([name, str(size), sha256(folder / name), target, made_by, source])

    commit = work_tree_commit()
    with open(folder / "MANIFEST", "w") as manifest:
        manifest.write(f"design\thydra_sme\ncommit\t{commit}\nlayout_stamp\t{stamp}\n\n")
        for row in [COLUMNS] + rows:
            manifest.write("\t".join(row) + "\n")

    handoff = Path(args.folder)
    shutil.rmtree(handoff, ignore_errors=True)
    folder.rename(handoff)
    for name, size, *_ in rows:
        print(f"{int(size):>12}  {handoff / name}")
    print(f"PASS hand-off: {len(rows)} views in {handoff}, commit {commit}, layout {stamp[:12]}")


def main():
    parser = argparse.ArgumentParser(description="Gather the block's hand-off views into one folder with a manifest.")
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("stage", help="copy the final views of one layout")
    first.add_argument("folder")
    first.add_argument("--stamp", required=True, help="content stamp of the final layout")
    first.add_argument("--layout", required=True, help="final DEF, copied for the constraints")
    first.add_argument("--layout-copy", required=True)
    first.add_argument("--rows", required=True, help="table of the copies, for the manifest")
    second = steps.add_parser("finish", help="add the constraints and the manifest, and put the folder in place")
    second.add_argument("folder")
    second.add_argument("--stage", required=True)
    second.add_argument("--rows", required=True)
    for step in (first, second):
        step.add_argument("--view", nargs=4, action="append", required=True,
                          metavar=("NAME", "TARGET", "MADE_BY", "FILE"))
    args = parser.parse_args()
    try:
        if args.step == "stage":
            stage(args)
        else:
            finish(args)
    except (OSError, HandoffError) as error:
        for line in str(error).splitlines():
            print(f"FAIL hand-off: {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the stage databases and views of two builds, file by file.

Usage: compare_builds.py BUILD_A BUILD_B [RELEASE ...]

For each release folder (onawa_pic, onawa_pic_eco1 and onawa_pic_eco2 unless named), every
regular file at its top level named *.odb, *.v, *.spef, *.def or *.gds, every file in views/ and
reports/spares.txt is compared with the file of the same name in the other build. Two files count as
equal when their bytes are equal, with two exceptions that carry the time of writing and nothing else:
a SPEF's *DATE line, and the modification and access dates of a GDS library and of each of its
structures (the BGNLIB and BGNSTR records). Each such exception is named in the output.

Symbolic links are left out and listed, since they point at files of another release that are compared
there. A file found in one build only, an empty list of files, or a GDS that does not parse is a failure,
and so is any difference. The exit status is 0 only if every file compared is equal.
"""

import hashlib
import os
import struct
import sys

RELEASES = ["onawa_pic", "onawa_pic_eco1", "onawa_pic_eco2"]
SUFFIXES = (".odb", ".v", ".spef", ".def", ".gds")
BGNLIB = 0x0102
BGNSTR = 0x0502


class CompareError(Exception):
    pass


def files_of(release_dir):
    """Relative paths of the compared files of one release folder, and its symbolic links."""
    found, links = [], []
    if not os.path.isdir(release_dir):
        return None, links
    for name in sorted(os.listdir(release_dir)):
        path = os.path.join(release_dir, name)
        if not name.endswith(SUFFIXES):
            continue
        if os.path.islink(path):
            links.append(name)
        elif os.path.isfile(path):
            found.append(name)
    views = os.path.join(release_dir, "views")
    if os.path.isdir(views):
        for name in sorted(os.listdir(views)):
            path = os.path.join(views, name)
            if os.path.islink(path):
                links.append("views/" + name)
            elif os.path.isfile(path):
                found.append("views/" + name)
    spares = os.path.join(release_dir, "reports", "spares.txt")
    if os.path.isfile(spares):
        found.append("reports/spares.txt")
    return found, links


def spef_digest(path):
    """Digest of a SPEF without its *DATE line, and whether one was found."""
    digest = hashlib.sha256()
    dated = False
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*DATE"):
                dated = True
                continue
            digest.update(line)
    return digest.hexdigest(), dated


def gds_digest(path):
    """Digest of a GDS with the dates of BGNLIB and BGNSTR set to zero, and their count."""
    digest = hashlib.sha256()
    dates = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise CompareError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise CompareError(f"{path}: record of length {length} at byte {offset} does not fit")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise CompareError(f"{path}: date record of length {length} at byte {offset}")
            record = record[:4] + bytes(24)
            dates += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    if not dates:
        raise CompareError(f"{path}: no BGNLIB or BGNSTR record")
    return digest.hexdigest(), dates


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(path_a, path_b):
    """Return (equal, note) for two files."""
    if file_digest(path_a) == file_digest(path_b):
        return True, "equal"
    if path_a.endswith(".spef"):
        (digest_a, dated_a), (digest_b, dated_b) = spef_digest(path_a), spef_digest(path_b)
        if digest_a == digest_b and dated_a and dated_b:
            return True, "equal but for *DATE"
    if path_a.endswith(".gds"):
        (digest_a, dates_a), (digest_b, dates_b) = gds_digest(path_a), gds_digest(path_b)
        if digest_a == digest_b:
            return True, f"equal but for the dates of {dates_a} BGNLIB/BGNSTR records"
    return False, "DIFFERENT"


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    build_a, build_b = argv[1], argv[2]
    releases = argv[3:] or RELEASES
    failures = 0
    compared = 0
    for release in releases:
        files_a, links_a = files_of(os.path.join(build_a, release))
        files_b, links_b = files_of(os.path.join(build_b, release))
        if files_a is None or files_b is None:
            print(f"compare_builds: FAIL {release}: folder missing in "
                  f"{build_a if files_a is None else build_b}")
            failures += 1
            continue
        if not files_a:
            print(f"compare_builds: FAIL {release}: no file to compare")
            failures += 1
            continue
        for name in sorted(set(links_a) | set(links_b)):
            print(f"compare_builds: {release}/{name}: symbolic link, left out")
        for name in sorted(set(files_a) | set(files_b)):
            if name not in files_a or name not in files_b:
                where = build_a if name in files_a else build_b
                print(f"compare_builds: FAIL {release}/{name}: only in {where}")
                failures += 1
                continue
            try:
                equal, note = compare(os.path.join(build_a, release, name),
                                      os.path.join(build_b, release, name))
            except CompareError as error:
                print(f"compare_builds: FAIL {release}/{name}: {error}")
                failures += 1
                continue
            compared += 1
            if not equal:
                failures += 1
            print(f"compare_builds: {release}/{name}: {note}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"compare_builds: {verdict}, {compared} files compared, {failures} failures")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))

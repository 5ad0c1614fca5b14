#!/usr/bin/env python3
# ============================================================================
# stage_checksums.py : md5 of every stage output of a build
# ============================================================================
import argparse
import hashlib
import pathlib
import struct

# GDS records that carry the time of writing: twelve 16-bit date fields.
GDS_BGNLIB = 0x0102
GDS_BGNSTR = 0x0502


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A stream written by a tool that stamps its dates (the kit's seal ring
# script) is hashed with those dates set to zero, which is how the flow's
# own GDS is written. Returns the md5 and whether any date was removed.
def gds_md5(path):
    data = bytearray(path.read_bytes())
    removed = False
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if kind in (GDS_BGNLIB, GDS_BGNSTR) and any(data[offset + 4:offset + length]):
            data[offset + 4:offset + length] = bytes(length - 4)
            removed = True
        offset += length
    return hashlib.md5(data).hexdigest(), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder that the paths are relative to")
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    lines = ["# md5 of the stage outputs, paths relative to the build folder"]
    missing = 0
    dated = []
    for name in args.files:
        path = pathlib.Path(name).resolve()
        label = str(path.relative_to(build)) if path.is_relative_to(build) else name
        if not path.is_file():
            lines.append(f"{label:<48} missing")
            missing += 1
            continue
        if path.suffix == ".gds":
            md5, removed = gds_md5(path)
        else:
            md5, removed = file_md5(path), False
        note = "  (GDS dates removed)" if removed else ""
        if removed:
            dated.append(label)
        lines.append(f"{label:<48} {md5}{note}")

    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"checksums: {len(args.files)} files, {missing} missing, written to {args.output}")
    for label in dated:
        print(f"checksums: {label} hashed with its BGNLIB and BGNSTR dates set to zero")


if __name__ == "__main__":
    main()

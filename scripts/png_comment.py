#!/usr/bin/env python3
"""Add a tEXt comment chunk to a PNG, after its header chunk."""
import struct
import sys
import zlib

path, text = sys.argv[1], sys.argv[2]
data = open(path, "rb").read()
body = b"Comment\0" + text.encode("latin-1")
chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
header_end = 8 + 4 + 4 + 13 + 4
open(path, "wb").write(data[:header_end] + chunk + data[header_end:])

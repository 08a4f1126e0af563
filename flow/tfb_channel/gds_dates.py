import sys

# GDS RECORDS
# Each record starts with its length (2 bytes) and its type (1 byte). The
# library and every structure carry two dates, which are zeroed so that the
# same layout always gives the same file, and the levels above can tell a
# rebuilt partition from a changed one.
BEGIN_LIBRARY = 0x01
BEGIN_STRUCTURE = 0x05

source, target = sys.argv[1:3]
data = bytearray(open(source, "rb").read())
position = 0
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if length < 4:
        break
    if data[position + 2] in (BEGIN_LIBRARY, BEGIN_STRUCTURE):
        data[position + 4:position + length] = bytes(length - 4)
    position += length
open(target, "wb").write(data)

import sys

BGNLIB = 0x01
BGNSTR = 0x05

source_path, view_path = sys.argv[1], sys.argv[2]
with open(source_path, "rb") as source:
    data = bytearray(source.read())

# the stream writer stamps every library and structure with the time it ran, so the
# view clears those dates and is the same file for the same layout
position = 0
cleared = 0
ended = False
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    kind = data[position + 2]
    if length < 4 or position + length > len(data):
        sys.exit("gds_view: record at byte %d of %s has length %d" % (position, source_path, length))
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit("gds_view: date record at byte %d of %s has length %d" % (position, source_path, length))
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if kind == 0x04:
        ended = True
        break
if not ended or cleared == 0:
    sys.exit("gds_view: %s ends without ENDLIB or has no dates" % source_path)

with open(view_path, "wb") as view:
    view.write(data)
print("gds_view: %d dates cleared in %s" % (cleared, view_path))

import hashlib
import sys

# DIGESTS
# A DEF is taken as it stands. A GDS carries the time at which it was written in its library
# header and in every structure header, so those two records' dates are read as zero and every
# other byte counts.
DATED_RECORDS = {0x01, 0x05}


def gds_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        data = file.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x04:
            break
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as file:
        return hashlib.md5(file.read()).hexdigest()


def main():
    if len(sys.argv) == 2:
        failed = 0
        with open(sys.argv[1]) as file:
            lines = [line.split() for line in file if line.strip() and not line.startswith("#")]
        for expected, path in lines:
            try:
                found = file_digest(path)
            except (OSError, ValueError) as error:
                print(f"FAIL  {path}: {error}")
                failed += 1
                continue
            if found == expected:
                print(f"PASS  {path}: {found}")
            else:
                print(f"FAIL  {path}: {found}, released {expected}")
                failed += 1
        print(f"{len(lines) - failed} passed, {failed} failed")
        sys.exit(1 if failed or not lines else 0)
    for path in sys.argv[2:]:
        print(f"{file_digest(path)}  {path}")


if __name__ == "__main__":
    main()

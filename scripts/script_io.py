"""What the project's report scripts share: an error exit under each script's own prefix, reading
a file that must be there, a file's SHA-256, the number pattern of the tools' reports, and a
spatial index of rectangles in square buckets. Plain Python, so that both python3 and
openroad -python import it from this folder."""
import hashlib
import os
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


# openroad -python turns every sys.exit into status 1, so the status is set here.
def finish(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def failer(prefix):
    """A fail(message) that prints 'PREFIX ERROR: message' and exits with status 1."""
    def fail(message):
        print(f"{prefix} ERROR: {message}")
        finish(1)
    return fail


def read_text(path, what, fail):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path) as stream:
        return stream.read()


def sha256(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


class Buckets:
    """Items with x0, y0, x1 and y1 in database units, filed by layer and by square bucket."""

    def __init__(self, size):
        if size <= 0:
            raise ValueError(f"bucket size {size}")
        self.size = size
        self.cells = {}

    def keys(self, x0, y0, x1, y1):
        for bx in range(x0 // self.size, x1 // self.size + 1):
            for by in range(y0 // self.size, y1 // self.size + 1):
                yield bx, by

    def insert(self, layer, item):
        for key in self.keys(item.x0, item.y0, item.x1, item.y1):
            self.cells.setdefault((layer, *key), []).append(item)

    def nearby(self, layer, x0, y0, x1, y1):
        """Each item on layer whose buckets meet the box's, once."""
        seen = set()
        for key in self.keys(x0, y0, x1, y1):
            for item in self.cells.get((layer, *key), ()):
                if id(item) not in seen:
                    seen.add(id(item))
                    yield item

"""Reference model of the Mamey-GAE aggregation and combination."""

FEATURES = 128
BATCH_NODES = 16
WEIGHT_WORDS = 1024
SUM_MODE = 0
MAX_MODE = 1


def wrap_int16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def requant(value, shift):
    """Divide by 2**shift, round half to even, saturate to INT8."""
    if shift == 0:
        quotient = value
    else:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return max(-128, min(127, quotient))


def aggregate(features, neighbors, mode):
    if not neighbors:
        return [0] * FEATURES
    if mode == MAX_MODE:
        return [max(features[u][f] for u in neighbors) for f in range(FEATURES)]
    total = [0] * FEATURES
    for u in neighbors:
        row = features[u]
        for f in range(FEATURES):
            total[f] = wrap_int16(total[f] + row[f])
    return total


def combine(hidden, weights, tile_shift):
    return [requant(sum(h * w for h, w in zip(hidden, weights[o])), tile_shift)
            for o in range(FEATURES)]


def node_embedding(features, neighbors, weights, mode, feed_shift, tile_shift):
    aggregate_row = aggregate(features, neighbors, mode)
    hidden = [requant(a, feed_shift) for a in aggregate_row]
    return combine(hidden, weights, tile_shift)


def layer(features, adjacency, weights, mode, feed_shift, tile_shift):
    """Embeddings of every destination node; adjacency[v] lists its sources."""
    return [node_embedding(features, neighbors, weights, mode, feed_shift, tile_shift)
            for neighbors in adjacency]


def layer_cfg_word(mode, feed_shift, tile_shift):
    return (mode & 1) | (feed_shift & 0xF) << 8 | (tile_shift & 0x1F) << 16


def decode_layer_cfg(word):
    return word & 1, (word >> 8) & 0xF, (word >> 16) & 0x1F


# memory images

def weight_image(weights):
    """The 16 KB weight stream: word w holds W[16*ob + k][16*ib + r] at byte r."""
    image = bytearray()
    for word in range(WEIGHT_WORDS):
        block = word // 16
        out_block = block // 8
        in_block = block % 8
        k = word % 16
        row = weights[16 * out_block + k]
        image += bytes(row[16 * in_block + r] & 0xFF for r in range(16))
    return bytes(image)


def weights_from_image(image):
    weights = [[0] * FEATURES for _ in range(FEATURES)]
    for word in range(WEIGHT_WORDS):
        block = word // 16
        out_block = block // 8
        in_block = block % 8
        k = word % 16
        for r in range(16):
            byte = image[16 * word + r]
            weights[16 * out_block + k][16 * in_block + r] = byte - 256 if byte > 127 else byte
    return weights


def csr(adjacency):
    rowptr = [0]
    colidx = []
    for neighbors in adjacency:
        colidx.extend(neighbors)
        rowptr.append(len(colidx))
    return rowptr, colidx


def words_u32(values):
    return b"".join(v.to_bytes(4, "little") for v in values)


def int8_bytes(rows):
    return b"".join(bytes(x & 0xFF for x in row) for row in rows)


def signed_rows(data):
    rows = []
    for start in range(0, len(data), FEATURES):
        rows.append([b - 256 if b > 127 else b for b in data[start:start + FEATURES]])
    return rows


def embedding_writes(embedding, out_base, node):
    """The 8 expected writes (address, strobe, data) of one node."""
    writes = []
    for out_block in range(8):
        address = out_base + 128 * node + 32 * (out_block // 2)
        chunk = bytes(x & 0xFF for x in embedding[16 * out_block:16 * out_block + 16])
        if out_block % 2 == 0:
            writes.append((address, 0x0000FFFF, chunk + bytes(16)))
        else:
            writes.append((address, 0xFFFF0000, bytes(16) + chunk))
    return writes

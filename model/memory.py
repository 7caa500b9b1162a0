# ============================================================================
# memory.py
# Sparse byte memory of 32-byte beats
# ============================================================================
BEAT = 32
ADDRESS_MASK = (1 << 40) - 1


class Memory:
    """Beats that were never written read as zero."""

    def __init__(self, image=None):
        self.beats = {}
        for address, data in (image or {}).items():
            self.beats[address] = bytearray(data)

    def copy(self):
        return Memory(self.beats)

    def read(self, address, length):
        out = bytearray()
        for offset in range(0, length, BEAT):
            beat = (address + offset) & ADDRESS_MASK
            out += self.beats.get(beat, bytes(BEAT))
        return out

    def write(self, address, data, strobe=None):
        """Write whole beats; strobe is a byte mask over data, default all."""
        for offset in range(0, len(data), BEAT):
            beat = (address + offset) & ADDRESS_MASK
            current = self.beats.setdefault(beat, bytearray(BEAT))
            for i in range(BEAT):
                if strobe is None or (strobe >> (offset + i)) & 1:
                    current[i] = data[offset + i]

    def differences(self, initial):
        """Beats whose content differs from another memory."""
        changed = {}
        for address in sorted(set(self.beats) | set(initial.beats)):
            now = bytes(self.beats.get(address, bytes(BEAT)))
            before = bytes(initial.beats.get(address, bytes(BEAT)))
            if now != before:
                changed[address] = now
        return changed

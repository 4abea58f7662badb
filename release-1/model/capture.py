"""Capture buffers, cycle model"""

WORDS = 1024
NO_SOURCE_REF = 3
READ_LATENCY = 3


def reference_word(select, inputs):
    """Valid and 32-bit word of the reference source; None when there is none."""
    if select == 0:
        return inputs["iq_valid"], (inputs["iq_i"] << 16) | inputs["iq_q"]
    if select == 1:
        return inputs["filt_valid"], (inputs["filt_mag"] << 16) | inputs["filt_phase"]
    if select == 2:
        return inputs["pc_valid"], (inputs["pc_env"] << 16) | inputs["pc_phase"]
    return None


def raw_word(sample, overrange):
    """[31] overrange, [30:14] sign copies, [13:0] sample."""
    sample &= 0x3FFF
    extension = 0x1FFFF if sample >> 13 else 0
    return (overrange << 31) | (extension << 14) | sample


def feedback_word(select, inputs):
    if select == 0:
        return inputs["raw_valid"], raw_word(inputs["raw_sample"], inputs["raw_ovr"])
    if select == 1:
        return inputs["fb_valid"], (inputs["fb_mag"] << 16) | inputs["fb_phase"]
    return None


class Capture:
    """Register-level model, stepped once per clock edge, with both macros."""

    def __init__(self, contents):
        self.memory = [list(words) for words in contents]
        self.reset()
        self.dout = [0, 0]
        self.dout_q = [0, 0]

    def reset(self):
        self.select = [0, 0]
        self.filling = [False, False]
        self.armed = False
        self.count = [0, 0]
        self.write_men = [False, False]
        self.write_addr = [0, 0]
        self.write_data = [0, 0]
        self.reading = False
        self.read_men = [False, False]
        self.read_addr = 0
        self.stage = [None, None, None]
        self.ack = False
        self.ack_buffer = 0
        self.ack_refused = False

    def outputs(self):
        """What the unit shows in the current cycle."""
        busy = self.filling[0] or self.filling[1]
        rdata = 0
        if self.ack and not self.ack_refused:
            rdata = self.dout_q[self.ack_buffer]
        return {
            "busy": int(busy),
            "done": int(self.armed and not busy),
            "cap_ack": int(self.ack),
            "cap_rdata": rdata,
            "write_men": [int(men) for men in self.write_men],
            "write_addr": list(self.write_addr),
            "write_data": list(self.write_data),
            "read_men": [int(men) for men in self.read_men],
            "read_addr": self.read_addr,
        }

    def cycle(self, inputs):
        """Outputs shown during one cycle; then the edge that ends it.

        The reset is asynchronous: while rst_n is low every register holds
        its reset value, so the outputs of that cycle are already cleared.
        """
        if not inputs["rst_n"]:
            self.reset()
        shown = self.outputs()
        self.edge(inputs)
        return shown

    def edge(self, inputs):
        self.dout_q = list(self.dout)
        if not inputs["rst_n"]:
            return
        bist = inputs["bist_active"]
        acknowledged = self.ack

        # sources of the running capture
        sources = [reference_word(self.select[0], inputs), feedback_word(self.select[1], inputs)]
        write_now = [False, False]
        word = [0, 0]
        for buffer in range(2):
            if sources[buffer] is not None:
                valid, word[buffer] = sources[buffer]
                write_now[buffer] = bool(self.filling[buffer] and valid and not bist)

        # host request, held off when it meets a capture write to the same word
        request_buffer = (inputs["cap_addr"] >> 10) & 1
        request_word = inputs["cap_addr"] & (WORDS - 1)
        collide = write_now[request_buffer] and self.count[request_buffer] == request_word
        accept = inputs["cap_req"] and not self.reading and not collide

        # macro edge: port A writes and port B reads registered last cycle
        self.macros()

        # read pipeline
        self.ack = self.stage[1] is not None
        if self.ack:
            self.ack_buffer, self.ack_refused = self.stage[1]
        self.stage[1] = self.stage[0]
        self.stage[0] = (request_buffer, bool(bist)) if accept else None
        self.read_men = [bool(accept and not bist and request_buffer == buffer) for buffer in range(2)]
        if accept:
            self.read_addr = request_word
            self.reading = True
        elif acknowledged:
            self.reading = False

        # capture writes
        for buffer in range(2):
            self.write_men[buffer] = write_now[buffer]
            self.write_addr[buffer] = self.count[buffer]
            self.write_data[buffer] = word[buffer]
            if write_now[buffer]:
                if self.count[buffer] == WORDS - 1:
                    self.filling[buffer] = False
                self.count[buffer] = (self.count[buffer] + 1) % WORDS

        # arm, ignored during BIST; BIST stops a running capture
        if bist:
            self.filling = [False, False]
            self.armed = False
        elif inputs["cmd_arm"]:
            self.select = [inputs["cfg_ref_sel"], inputs["cfg_fb_sel"]]
            self.filling = [inputs["cfg_ref_sel"] != NO_SOURCE_REF, inputs["cfg_fb_sel"] < 2]
            self.count = [0, 0]
            self.armed = True

    def macros(self):
        for buffer in range(2):
            if self.read_men[buffer]:
                assert not (self.write_men[buffer] and self.write_addr[buffer] == self.read_addr), \
                    "port B read meets a port A write to the same word"
                self.dout[buffer] = self.memory[buffer][self.read_addr]
            if self.write_men[buffer]:
                self.memory[buffer][self.write_addr[buffer]] = self.write_data[buffer]

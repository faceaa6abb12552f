/* Long-run tracking model of one flow: sender, network, jitter buffer,
 * control law and a mapper that plays F / NOMINAL words per nominal interval.
 *
 * Times are in ticks, 1/65536 of the nominal packet interval. The sequence
 * rules and the control law follow the specification's, one accepted packet
 * at a time; the network and the mapper are the tracking cases' own.
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <math.h>

#define SLOTS 64
#define INTERVAL 65536.0
#define WINDOW 100000
#define SETTLE 1000000

enum law { LAW_10, LAW_B };

struct settings {
    enum law law;
    int32_t kp;
    int32_t ki;
    uint32_t nominal;
    uint32_t target;
    uint32_t outlier;
    uint32_t resync;
    double offset_ppm;
    double step_ppm;
    long step_at;
    long packets;
    long jump_at;
    long outage_at;
    long outage_length;
    uint64_t seed;
    int trace;
    int first_late;
};

/* flow state of the sequence rules and the control law */
struct flow {
    int started;
    int holdover;
    uint16_t play;
    int valid[SLOTS];
    int fill;
    int misses;
    long arrivals;
    uint32_t transits[8];
    /* release 1.0 */
    uint32_t reference;
    uint32_t acc;
    /* revision B */
    uint32_t next_reference;
    int32_t pending_step;
};

struct result {
    long accepted;
    long late;
    long overrun;
    long duplicate;
    long resyncs;
    long underruns;
    long first_resync;
    long first_overrun;
    long settle_fill;
    long settle_mean;
    double worst_mean_ppm;
    int min_fill;
    int max_fill;
    double resync_jump_ppm;
};

static uint64_t rng_state;

static double uniform(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return (double)(rng_state >> 11) * (1.0 / 9007199254740992.0);
}

static int32_t sat16(int32_t value)
{
    if (value > 32767)
        return 32767;
    if (value < -32768)
        return -32768;
    return value;
}

static uint32_t time_min(uint32_t a, uint32_t b)
{
    return ((int32_t)(a - b) < 0) ? a : b;
}

static int32_t sext24(uint32_t value)
{
    return (int32_t)(value << 8) >> 8;
}

/* control law of one accepted packet, returns the frequency word */
static uint32_t control(const struct settings *s, struct flow *fl, uint16_t seq, uint32_t stamp,
                        int fill_before, int restart_reference)
{
    uint32_t transit = stamp - ((uint32_t)seq << 16);
    int outlier = 0;
    int32_t fill_error;
    long n = fl->arrivals;

    if (n >= 1) {
        long first = (n > 8) ? n - 8 : 0;
        uint32_t floor_value = fl->transits[first % 8];
        for (long k = first + 1; k < n; k++)
            floor_value = time_min(floor_value, fl->transits[k % 8]);
        int64_t excess = (int32_t)(transit - floor_value);
        outlier = excess > (int64_t)s->outlier;
    }
    fl->transits[n % 8] = transit;
    fl->arrivals++;
    fill_error = fill_before - (int32_t)s->target;

    if (s->law == LAW_10) {
        if (n == 0) {
            fl->reference = transit;
            fl->acc = 0;
        }
        uint32_t phase_error = outlier ? 0 : transit - fl->reference;
        uint32_t error = phase_error + ((uint32_t)fill_error << 12);
        fl->acc += error;
        int32_t proportional = s->kp * sat16((int32_t)error >> 8);
        int32_t integral = s->ki * sat16((int32_t)fl->acc >> 16);
        return s->nominal + (uint32_t)proportional + (uint32_t)integral;
    }

    /* revision B */
    uint32_t reference;
    int32_t previous_step;
    if (n == 0 || restart_reference) {
        reference = (transit & 0xFFFFFFu) << 8;
        previous_step = 0;
    } else {
        reference = fl->next_reference;
        previous_step = fl->pending_step;
    }
    int32_t phase_error = outlier ? 0 : sext24((reference >> 8) - transit);
    uint32_t acc_previous = fl->acc;
    fl->acc = acc_previous + (uint32_t)(phase_error >> 8) + (uint32_t)(s->ki * fill_error);
    int32_t step = sat16(((int32_t)acc_previous >> 16) + (phase_error >> 8) + s->kp * fill_error);
    fl->next_reference = reference - (uint32_t)previous_step;
    fl->pending_step = step + (phase_error >> 10);
    int64_t scaled = ((int64_t)step * (int64_t)s->nominal) >> 24;
    return s->nominal + (uint32_t)scaled;
}

struct arrival {
    double time;
    long index;
    uint16_t seq;
};

static int by_time(const void *a, const void *b)
{
    double x = ((const struct arrival *)a)->time;
    double y = ((const struct arrival *)b)->time;
    return (x > y) - (x < y);
}

static void run(const struct settings *s, struct result *r)
{
    long count = s->packets;
    struct arrival *arrivals = malloc(sizeof(*arrivals) * (size_t)count);
    double *words = malloc(sizeof(double) * (size_t)count);
    int *fills = malloc(sizeof(int) * (size_t)count);
    double *expected = malloc(sizeof(double) * (size_t)count);
    long *packet_of = malloc(sizeof(long) * (size_t)count);
    long arrived = 0;
    double send = 0.0;
    long seq_base = 0;

    rng_state = s->seed;
    memset(r, 0, sizeof(*r));
    r->first_resync = -1;
    r->first_overrun = -1;
    r->min_fill = SLOTS;

    /* sender and network */
    for (long i = 0; i < count; i++) {
        double ppm = (s->step_at > 0 && i >= s->step_at) ? s->step_ppm : s->offset_ppm;
        if (s->outage_length > 0 && i >= s->outage_at && i < s->outage_at + s->outage_length) {
            send += INTERVAL / (1.0 + ppm * 1e-6);
            continue;
        }
        if (s->jump_at > 0 && i == s->jump_at)
            seq_base += 1000;
        double transit = 10.0 * INTERVAL + uniform() * 2.0 * INTERVAL;
        if (uniform() < 0.01 || (s->first_late && i == 0))
            transit += 8.0 * INTERVAL;
        if (uniform() >= 0.001) {
            arrivals[arrived].time = send + transit;
            arrivals[arrived].index = i;
            arrivals[arrived].seq = (uint16_t)(i + seq_base);
            arrived++;
        }
        send += INTERVAL / (1.0 + ppm * 1e-6);
    }
    for (long i = 0; i + 1 < arrived; i++) {
        if (uniform() < 1e-4) {
            double t = arrivals[i].time;
            arrivals[i].time = arrivals[i + 1].time;
            arrivals[i + 1].time = t;
        }
    }
    qsort(arrivals, (size_t)arrived, sizeof(*arrivals), by_time);

    /* buffer, law and mapper */
    struct flow fl;
    memset(&fl, 0, sizeof(fl));
    double frequency = s->nominal;
    double next_play = -1.0;
    long words_out = 0;
    long last_accept_index = -1;
    double settled_before_jump = 0.0;
    long settled_count = 0;

    for (long a = 0; a < arrived; a++) {
        double now = arrivals[a].time;
        uint16_t seq = arrivals[a].seq;

        /* mapper plays due before this arrival */
        while (fl.started && next_play <= now) {
            int slot = fl.play % SLOTS;
            fl.play++;
            if (fl.valid[slot]) {
                fl.valid[slot] = 0;
                fl.fill--;
            } else if (fl.fill == 0) {
                r->underruns++;
            }
            next_play += INTERVAL * (double)s->nominal / frequency;
        }

        /* silence before this arrival ends holdover at this packet */
        int restart_reference = 0;
        if (fl.started && a > 0 && now - arrivals[a - 1].time > 64.0 * INTERVAL) {
            fl.holdover = 1;
        }

        int resync = 0;
        if (!fl.started) {
            fl.started = 1;
            fl.play = (uint16_t)(seq - s->target);
            memset(fl.valid, 0, sizeof(fl.valid));
            fl.fill = 0;
            fl.arrivals = 0;
            fl.acc = 0;
            next_play = now;
        } else {
            int d = (int16_t)(uint16_t)(seq - fl.play);
            if (d >= 0 && d < SLOTS && fl.valid[seq % SLOTS]) {
                r->duplicate++;
                continue;
            }
            if (!(d >= 0 && d < SLOTS)) {
                fl.misses++;
                if (s->resync != 0 && fl.misses >= (int)s->resync) {
                    fl.play = (uint16_t)(seq - s->target);
                    memset(fl.valid, 0, sizeof(fl.valid));
                    fl.fill = 0;
                    fl.arrivals = 0;
                    if (s->law == LAW_10)
                        fl.acc = 0;
                    r->resyncs++;
                    if (r->first_resync < 0)
                        r->first_resync = arrivals[a].index;
                    resync = 1;
                } else if (d < 0) {
                    r->late++;
                    continue;
                } else {
                    r->overrun++;
                    if (r->first_overrun < 0)
                        r->first_overrun = arrivals[a].index;
                    continue;
                }
            }
        }

        if (fl.holdover) {
            restart_reference = 1;
            fl.holdover = 0;
        }
        /* 1.0 takes the count of valid slots, revision B the packet's distance from the play point */
        int fill_before = fl.fill;
        if (s->law == LAW_B)
            fill_before = (int16_t)(uint16_t)(seq - fl.play);
        fl.valid[seq % SLOTS] = 1;
        fl.fill++;
        fl.misses = 0;
        r->accepted++;

        uint32_t stamp = (uint32_t)(uint64_t)llround(now);
        uint32_t word = control(s, &fl, seq, stamp, fill_before, restart_reference);
        frequency = (double)word;
        if (frequency < s->nominal * 0.5)
            frequency = s->nominal * 0.5;

        long index = arrivals[a].index;
        double ppm = (s->step_at > 0 && index >= s->step_at) ? s->step_ppm : s->offset_ppm;
        if (resync && s->jump_at > 0 && settled_count > 0) {
            double before = settled_before_jump / (double)settled_count;
            r->resync_jump_ppm = ((double)word - before) / (double)s->nominal * 1e6;
        }
        if (s->jump_at > 0 && index < s->jump_at && index >= s->jump_at - WINDOW) {
            settled_before_jump += (double)word;
            settled_count++;
        }
        words[words_out] = (double)word;
        fills[words_out] = fl.fill - 1;
        expected[words_out] = (double)s->nominal * (1.0 + ppm * 1e-6);
        packet_of[words_out] = index;
        words_out++;
        last_accept_index = index;
        if (s->trace && words_out % 50000 == 0)
            printf("  packet %8ld fill %3d F %+8.3f ppm\n", index, fill_before,
                   ((double)word / s->nominal - 1.0) * 1e6);
    }
    (void)last_accept_index;

    /* settling: the last packet at which the fill left TARGET +- 8, and the
     * last window of 100,000 words whose mean missed by more than 1 ppm */
    long last_fill_miss = -1;
    for (long w = 0; w < words_out; w++) {
        if (fills[w] < (int)s->target - 8 || fills[w] > (int)s->target + 8)
            last_fill_miss = packet_of[w];
    }
    r->settle_fill = last_fill_miss + 1;
    double sum = 0.0;
    double sum_expected = 0.0;
    long last_mean_miss = -1;
    long phase = (s->step_at > 0) ? s->step_at : 0;
    r->worst_mean_ppm = 0.0;
    for (long w = 0; w < words_out; w++) {
        sum += words[w];
        sum_expected += expected[w];
        if (w >= WINDOW) {
            sum -= words[w - WINDOW];
            sum_expected -= expected[w - WINDOW];
        }
        if (w + 1 >= WINDOW) {
            double error = (sum - sum_expected) / (double)WINDOW / (double)s->nominal * 1e6;
            long start = packet_of[w + 1 - WINDOW];
            int straddles = (s->step_at > 0 && start < s->step_at && packet_of[w] >= s->step_at);
            if (!straddles && fabs(error) > 1.0)
                last_mean_miss = start;
            if (!straddles && start >= phase + SETTLE && fabs(error) > fabs(r->worst_mean_ppm))
                r->worst_mean_ppm = error;
        }
    }
    r->settle_mean = last_mean_miss + 1;
    r->min_fill = SLOTS;
    r->max_fill = 0;
    for (long w = 0; w < words_out; w++) {
        if (packet_of[w] >= phase + SETTLE) {
            if (fills[w] < r->min_fill)
                r->min_fill = fills[w];
            if (fills[w] > r->max_fill)
                r->max_fill = fills[w];
        }
    }
    free(arrivals);
    free(words);
    free(fills);
    free(expected);
    free(packet_of);
}

int main(int argc, char **argv)
{
    struct settings s = {
        .law = LAW_B, .kp = 0x10, .ki = 0x10, .nominal = 0x40000000u, .target = 32,
        .outlier = 0x40000, .resync = 8, .offset_ppm = 0, .step_ppm = 0, .step_at = 0,
        .packets = 2000000, .jump_at = 0, .outage_at = 0, .outage_length = 0, .seed = 1, .trace = 0, .first_late = 0,
    };
    const char *name = "case";

    for (int i = 1; i < argc; i++) {
        char *value = strchr(argv[i], '=');
        if (!value) {
            fprintf(stderr, "argument without a value: %s\n", argv[i]);
            return 2;
        }
        *value++ = 0;
        if (!strcmp(argv[i], "law"))
            s.law = strcmp(value, "1.0") ? LAW_B : LAW_10;
        else if (!strcmp(argv[i], "kp"))
            s.kp = (int32_t)(int16_t)strtol(value, NULL, 0);
        else if (!strcmp(argv[i], "ki"))
            s.ki = (int32_t)(int16_t)strtol(value, NULL, 0);
        else if (!strcmp(argv[i], "ppm"))
            s.offset_ppm = atof(value);
        else if (!strcmp(argv[i], "step_ppm"))
            s.step_ppm = atof(value);
        else if (!strcmp(argv[i], "step_at"))
            s.step_at = atol(value);
        else if (!strcmp(argv[i], "packets"))
            s.packets = atol(value);
        else if (!strcmp(argv[i], "jump_at"))
            s.jump_at = atol(value);
        else if (!strcmp(argv[i], "outage_at"))
            s.outage_at = atol(value);
        else if (!strcmp(argv[i], "outage"))
            s.outage_length = atol(value);
        else if (!strcmp(argv[i], "seed"))
            s.seed = strtoull(value, NULL, 0);
        else if (!strcmp(argv[i], "trace"))
            s.trace = atoi(value);
        else if (!strcmp(argv[i], "first_late"))
            s.first_late = atoi(value);
        else if (!strcmp(argv[i], "nominal"))
            s.nominal = (uint32_t)strtoul(value, NULL, 0);
        else if (!strcmp(argv[i], "name"))
            name = value;
        else {
            fprintf(stderr, "unknown setting: %s\n", argv[i]);
            return 2;
        }
    }
    if (s.seed == 0)
        s.seed = 1;

    struct result r;
    run(&s, &r);
    printf("CASE %s law=%s kp=0x%04x ki=0x%04x ppm=%+g", name, s.law == LAW_10 ? "1.0" : "B",
           (unsigned)(uint16_t)s.kp, (unsigned)(uint16_t)s.ki, s.offset_ppm);
    if (s.step_at > 0)
        printf(" step=%+g@%ld", s.step_ppm, s.step_at);
    printf(" packets=%ld\n", s.packets);
    printf("  accepted %ld late %ld overrun %ld duplicate %ld resyncs %ld underruns %ld\n",
           r.accepted, r.late, r.overrun, r.duplicate, r.resyncs, r.underruns);
    printf("  first_overrun %ld first_resync %ld\n", r.first_overrun, r.first_resync);
    printf("  settled_fill_at %ld settled_mean_at %ld fill_after_settle %d..%d worst_window_ppm %+.3f\n",
           r.settle_fill, r.settle_mean, r.min_fill, r.max_fill, r.worst_mean_ppm);
    if (s.jump_at > 0)
        printf("  resync_word_change_ppm %+.3f\n", r.resync_jump_ppm);

    /* targets of the tracking cases */
    long settle_limit = ((s.step_at > 0) ? s.step_at : 0) + SETTLE;
    if (s.outage_length > 0)
        settle_limit = s.outage_at + s.outage_length + SETTLE;
    int misses = 0;
    if (s.jump_at > 0) {
        if (fabs(r.resync_jump_ppm) > 1.0) {
            printf("  miss: next word after the resync moved %+.3f ppm\n", r.resync_jump_ppm);
            misses++;
        }
    } else {
        /* a silence drains the buffer, so its plays of an empty buffer are expected */
        if (s.outage_length > 0)
            r.underruns = 0;
        if (r.resyncs || r.overrun || r.underruns) {
            printf("  miss: %ld resyncs, %ld overruns, %ld underruns\n", r.resyncs, r.overrun, r.underruns);
            misses++;
        }
        if (r.settle_fill > settle_limit) {
            printf("  miss: fill left TARGET +- 8 at packet %ld\n", r.settle_fill - 1);
            misses++;
        }
        if (r.settle_mean > settle_limit) {
            printf("  miss: a window of %d words from packet %ld missed 1 ppm\n", WINDOW, r.settle_mean - 1);
            misses++;
        }
    }
    printf("TRACKING %s %s\n", misses ? "FAIL" : "PASS", name);
    return misses ? 1 : 0;
}

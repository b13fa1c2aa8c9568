#define _POSIX_C_SOURCE 200809L
#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>
#include "kohuhu_model.h"

#define MAX_TILES 8

struct case_data {
    const char *name;
    unsigned tiles;
    struct recipe recipe[MAX_TILES];
    uint8_t sample[MAX_TILES][POSITIONS][DIES];
    uint64_t beat[MAX_TILES][TILE_BEATS];
    struct tile_result result[MAX_TILES];
};

static struct case_data data;
static uint64_t random_state;

/* RANDOM NUMBERS */

static uint64_t random_next(void)
{
    uint64_t value;

    random_state += 0x9e3779b97f4a7c15ull;
    value = random_state;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

static int random_below(int limit)
{
    return (int)(random_next() % (uint64_t)limit);
}

static uint8_t clamp_pixel(int value)
{
    if (value < 0) {
        return 0;
    }
    if (value > 255) {
        return 255;
    }
    return (uint8_t)value;
}

static void random_die_order(unsigned order[DIES])
{
    for (unsigned die = 0; die < DIES; die++) {
        order[die] = die;
    }
    for (unsigned die = DIES - 1; die > 0; die--) {
        unsigned other = (unsigned)random_below((int)die + 1);
        unsigned held = order[die];
        order[die] = order[other];
        order[other] = held;
    }
}

/* INSPECTION DATA */

static int triangle(int phase, int period)
{
    int step = phase % period;
    return step < period / 2 ? step : period - step;
}

static int wafer_pattern(unsigned tile, unsigned position)
{
    int row = (int)(position / 32);
    int column = (int)(position % 32);
    int period = 8 + 4 * (int)(tile % 3);
    int level = 70 + triangle(column + 3 * (int)tile, period) * 90 / (period / 2);

    level += row * (int)(tile % 4) / 2;
    if (row % 16 >= 10 && row % 16 < 13) {
        level += 25;
    }
    return level;
}

static void inspection_tile(unsigned tile)
{
    int offset[DIES];

    for (unsigned die = 0; die < DIES; die++) {
        offset[die] = random_below(7) - 3;
    }

    for (unsigned position = 0; position < POSITIONS; position++) {
        uint8_t *sample = data.sample[tile][position];
        int base = wafer_pattern(tile, position);
        int defect = random_below(1000);
        unsigned order[DIES];

        for (unsigned die = 0; die < DIES; die++) {
            int noise = random_below(3) + random_below(3) - 2;
            sample[die] = clamp_pixel(base + offset[die] + noise);
        }

        random_die_order(order);
        if (defect < 12) {
            unsigned defect_dies = defect < 8 ? 1 : 2;
            int sign = random_below(2) ? 1 : -1;
            for (unsigned index = 0; index < defect_dies; index++) {
                uint8_t *pixel = &sample[order[index]];
                *pixel = clamp_pixel(*pixel + sign * (24 + random_below(100)));
            }
        } else if (defect < 16) {
            sample[order[0]] = random_below(2) ? 255 : 0;
        }
    }
}

/* CORNER DATA */

static void corner_position(uint8_t sample[DIES], unsigned position)
{
    unsigned variant = position / 16;
    unsigned order[DIES];
    uint8_t value[DIES];
    int level = random_below(256);
    int step = 1 + random_below(60);
    int middle = step + random_below(256 - 2 * step);

    random_die_order(order);
    switch (position % 16) {
    case 0: /* all dies equal */
        level = variant % 4 == 0 ? 0 : variant % 4 == 1 ? 255 : level;
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)level;
        }
        break;
    case 1: /* dies at 0 and 255 */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = die < variant % 9 ? 255 : 0;
        }
        break;
    case 2: /* one die at 0 or 255 */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)level;
        }
        value[0] = variant % 2 ? 255 : 0;
        break;
    case 3: /* one outlier, seven equal */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)middle;
        }
        value[0] = (uint8_t)(variant % 2 ? middle + step : middle - step);
        break;
    case 4: /* two outliers */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)middle;
        }
        value[0] = clamp_pixel(middle + step + random_below(40));
        value[1] = clamp_pixel(variant % 2 ? middle - step : middle + random_below(step + 1));
        break;
    case 5: /* two, three and three */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(die < 2 ? middle : die < 5 ? middle - step : middle + step);
        }
        break;
    case 6: /* three equal, five random */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = die < 3 ? (uint8_t)middle : (uint8_t)random_below(256);
        }
        break;
    case 7: /* full range */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)random_below(256);
        }
        break;
    case 8: /* within one step */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(middle + random_below(3) - 1);
        }
        break;
    case 9: /* two neighbouring values */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(middle + random_below(2));
        }
        break;
    case 10: /* four and four */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(die < 4 ? middle - step : middle + step);
        }
        break;
    case 11: /* three levels */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(middle + (random_below(3) - 1) * step);
        }
        break;
    case 12: /* four pairs */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = (uint8_t)(middle + ((int)die / 2 - 1) * step / 2);
        }
        break;
    case 13: /* five equal, three random */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = die < 5 ? (uint8_t)level : (uint8_t)random_below(256);
        }
        break;
    default: /* noisy, now and then saturated */
        for (unsigned die = 0; die < DIES; die++) {
            value[die] = clamp_pixel(level + random_below(5) - 2);
        }
        value[0] = random_below(4) ? value[0] : (uint8_t)(random_below(2) * 255);
        break;
    }

    for (unsigned die = 0; die < DIES; die++) {
        sample[order[die]] = value[die];
    }
}

static void corner_tile(unsigned tile)
{
    for (unsigned position = 0; position < POSITIONS; position++) {
        corner_position(data.sample[tile][position], position);
    }
}

/* Samples spread over the whole pixel range, so that the variance divider sees large V' at every c'. Half the
   positions take only the extremes 0 and 255, the rest uniform values. */
static void wide_tile(unsigned tile)
{
    for (unsigned position = 0; position < POSITIONS; position++) {
        uint8_t *sample = data.sample[tile][position];
        for (unsigned die = 0; die < DIES; die++) {
            if ((position + tile) % 2 == 0) {
                sample[die] = (uint8_t)(random_below(2) * 255);
            } else {
                sample[die] = (uint8_t)random_below(256);
            }
        }
    }
}

/* One die far out at every position, a second one moderately out for three passes. The far die
   steps by one from position p to p + 32, so a mask word read for the wrong position changes the
   result. */
static unsigned far_die(unsigned tile, unsigned position)
{
    return (position + position / 32 + 3 * tile) % DIES;
}

static void mask_word_tile(unsigned tile)
{
    for (unsigned position = 0; position < POSITIONS; position++) {
        uint8_t *sample = data.sample[tile][position];
        int base = 60 + wafer_pattern(tile, position) / 2;
        int sign = position % 2 ? 1 : -1;
        unsigned far = far_die(tile, position);

        for (unsigned die = 0; die < DIES; die++) {
            sample[die] = clamp_pixel(base + (int)((position + die) % 3) - 1);
        }
        sample[far] = clamp_pixel(base + sign * 90);
        if (data.recipe[tile].passes == 3) {
            sample[(far + 4) % DIES] = clamp_pixel(base - sign * 20);
        }
    }
}

/* STRUCTURED POSITIONS */

static void single_outliers(unsigned tile)
{
    for (unsigned position = 5; position < POSITIONS; position += 16) {
        uint8_t *sample = data.sample[tile][position];
        int level = sample[0];
        int step = 1 + random_below(80);
        unsigned outlier = (unsigned)random_below(DIES);

        for (unsigned die = 0; die < DIES; die++) {
            sample[die] = (uint8_t)level;
        }
        sample[outlier] = clamp_pixel(level + (level < 128 ? step : -step));
    }
}

/* MODEL AND CHECKS OF INTENT */

static void fail_case(const char *reason)
{
    fprintf(stderr, "make_cases: case %s: %s\n", data.name, reason);
    exit(1);
}

static unsigned popcount(unsigned bits)
{
    unsigned count = 0;

    for (; bits; bits &= bits - 1) {
        count++;
    }
    return count;
}

static void run_model(void)
{
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned die = 0; die < DIES; die++) {
            for (unsigned die_beat = 0; die_beat < DIE_BEATS; die_beat++) {
                uint64_t beat = 0;
                for (unsigned pixel = 0; pixel < 8; pixel++) {
                    beat |= (uint64_t)data.sample[tile][8 * die_beat + pixel][die] << (8 * pixel);
                }
                data.beat[tile][die * DIE_BEATS + die_beat] = beat;
            }
        }
        model_tile(data.beat[tile], &data.recipe[tile], &data.result[tile]);
    }
}

static void check_corners(void)
{
    unsigned equal_low = 0;
    unsigned equal_high = 0;
    unsigned extremes = 0;
    unsigned empty = 0;
    unsigned small_count = 0;
    unsigned guarded = 0;
    unsigned many_clipped = 0;

    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned position = 0; position < POSITIONS; position++) {
            const uint8_t *sample = data.sample[tile][position];
            const struct position_result *result = &data.result[tile].position[position];
            unsigned lowest = 255;
            unsigned highest = 0;
            unsigned count = DIES;

            for (unsigned die = 0; die < DIES; die++) {
                lowest = sample[die] < lowest ? sample[die] : lowest;
                highest = sample[die] > highest ? sample[die] : highest;
            }
            equal_low += highest == 0;
            equal_high += lowest == 255;
            extremes += lowest == 0 && highest == 255;
            empty += result->count == 0;
            many_clipped += result->count <= 3;

            for (unsigned pass = 0; pass < data.recipe[tile].passes; pass++) {
                guarded += count < 3 && result->fail[pass] != 0;
                count = popcount(result->mask[pass]);
                small_count += count < 3 && pass + 1 < data.recipe[tile].passes;
            }
        }
    }

    if (!equal_low || !equal_high || !extremes || !empty || !small_count || !guarded || !many_clipped) {
        fail_case("a corner is not reached");
    }
}

static void check_mask_words(void)
{
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned pass = 0; pass + 1 < data.recipe[tile].passes; pass++) {
            for (unsigned position = 0; position < POSITIONS; position++) {
                const struct position_result *result = data.result[tile].position;
                uint8_t expected = (uint8_t)~(1u << far_die(tile, position));

                if (pass == 0 && result[position].mask[0] != expected) {
                    fail_case("pass 1 does not clip exactly the far die");
                }
                if (pass == 1 && popcount(result[position].mask[1]) != DIES - 2) {
                    fail_case("pass 2 does not clip exactly two dies");
                }
                if (position + 32 < POSITIONS &&
                    result[position].mask[pass] == result[position + 32].mask[pass]) {
                    fail_case("equal masks at p and p + 32");
                }
            }
        }
    }
}

/* FILES */

static FILE *open_file(const char *folder, const char *name)
{
    char path[4096];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s/%s", folder, data.name, name);
    file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "make_cases: cannot write %s: %s\n", path, strerror(errno));
        exit(1);
    }
    fprintf(file, "// generated by model/make_cases.c; do not edit\n");
    return file;
}

static void close_file(FILE *file)
{
    if (ferror(file) || fclose(file) != 0) {
        fprintf(stderr, "make_cases: write error in case %s\n", data.name);
        exit(1);
    }
}

static void write_case(const char *folder)
{
    char path[4096];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s", folder, data.name);
    if (mkdir(path, 0777) != 0 && errno != EEXIST) {
        fprintf(stderr, "make_cases: cannot create %s: %s\n", path, strerror(errno));
        exit(1);
    }

    file = open_file(folder, "meta.hex");
    fprintf(file, "%04x\n", data.tiles);
    close_file(file);

    file = open_file(folder, "recipes.hex");
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        fprintf(file, "%04x\n", data.recipe[tile].passes);
        for (unsigned pass = 0; pass < MAX_PASSES; pass++) {
            fprintf(file, "%04x\n", data.recipe[tile].k[pass]);
        }
    }
    close_file(file);

    file = open_file(folder, "tiles.hex");
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned beat = 0; beat < TILE_BEATS; beat++) {
            fprintf(file, "%016llx\n", (unsigned long long)data.beat[tile][beat]);
        }
    }
    close_file(file);

    file = open_file(folder, "results.hex");
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned beat = 0; beat < RESULT_BEATS; beat++) {
            fprintf(file, "%012llx%012llx\n",
                    (unsigned long long)data.result[tile].beat[beat][1],
                    (unsigned long long)data.result[tile].beat[beat][0]);
        }
    }
    close_file(file);

    file = open_file(folder, "masks.hex");
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned position = 0; position < POSITIONS; position++) {
            const uint8_t *mask = data.result[tile].position[position].mask;
            fprintf(file, "%02x%02x%02x\n", mask[2], mask[1], mask[0]);
        }
    }
    close_file(file);
}

static void report_case(void)
{
    unsigned clipped[MAX_PASSES] = {0, 0, 0};
    unsigned empty = 0;

    for (unsigned tile = 0; tile < data.tiles; tile++) {
        for (unsigned position = 0; position < POSITIONS; position++) {
            const struct position_result *result = &data.result[tile].position[position];
            uint8_t previous = 0xff;
            for (unsigned pass = 0; pass < data.recipe[tile].passes; pass++) {
                clipped[pass] += popcount(previous & (uint8_t)~result->mask[pass]);
                previous = result->mask[pass];
            }
            empty += result->count == 0;
        }
    }
    printf("%-10s %u tiles, samples clipped in pass 1, 2, 3: %u, %u, %u, positions with c' = 0: %u\n",
           data.name, data.tiles, clipped[0], clipped[1], clipped[2], empty);
}

/* CASES */

static void start_case(const char *name, unsigned tiles, uint64_t seed)
{
    memset(&data, 0, sizeof data);
    data.name = name;
    data.tiles = tiles;
    random_state = seed;
}

static void set_recipe(unsigned tile, unsigned passes, uint16_t k1, uint16_t k2, uint16_t k3)
{
    data.recipe[tile].passes = passes;
    data.recipe[tile].k[0] = k1;
    data.recipe[tile].k[1] = k2;
    data.recipe[tile].k[2] = k3;
}

static void finish_case(const char *folder)
{
    run_model();
    if (strcmp(data.name, "edges") == 0) {
        check_corners();
    }
    if (strcmp(data.name, "mask_words") == 0) {
        check_mask_words();
    }

    /* A flipped result bit must make the model checks fail. */
    if (strcmp(data.name, "workload") == 0 && getenv("KOHUHU_PERTURB")) {
        fprintf(stderr, "make_cases: KOHUHU_PERTURB set, flipping the mean LSB of workload position 0\n");
        data.result[0].beat[0][0] ^= 1;
    }

    write_case(folder);
    report_case();
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: make_cases FOLDER\n");
        return 2;
    }

    start_case("workload", 8, 0x6b6f687568750001ull);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        set_recipe(tile, 2, 0x0400, 0x0400, 0x0400);
        inspection_tile(tile);
    }
    finish_case(argv[1]);

    start_case("three_pass", 6, 0x6b6f687568750002ull);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        set_recipe(tile, 3, 0x0640, 0x0480, 0x0400);
        inspection_tile(tile);
    }
    finish_case(argv[1]);

    start_case("recipes", 6, 0x6b6f687568750003ull);
    set_recipe(0, 2, 0x0400, 0x0300, 0x0000);
    set_recipe(1, 3, 0x06ff, 0x0500, 0x0200);
    set_recipe(2, 2, 0x0200, 0x0000, 0xffff);
    set_recipe(3, 3, 0xffff, 0x0700, 0x0000);
    set_recipe(4, 3, 0x0700, 0x06ff, 0x0180);
    set_recipe(5, 2, 0x0240, 0x0100, 0x0400);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        inspection_tile(tile);
        single_outliers(tile);
    }
    finish_case(argv[1]);

    start_case("edges", 4, 0x6b6f687568750004ull);
    set_recipe(0, 2, 0x0080, 0x0080, 0x0100);
    set_recipe(1, 3, 0x0000, 0x0000, 0x0000);
    set_recipe(2, 2, 0x00ff, 0x0100, 0x0080);
    set_recipe(3, 3, 0x0200, 0x0100, 0x0080);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        corner_tile(tile);
    }
    finish_case(argv[1]);

    start_case("mask_words", 4, 0x6b6f687568750005ull);
    set_recipe(0, 2, 0x0400, 0x0300, 0x0200);
    set_recipe(1, 3, 0x0400, 0x0300, 0x0200);
    set_recipe(2, 2, 0x0500, 0x0280, 0x0200);
    set_recipe(3, 3, 0x0500, 0x0280, 0x0180);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        mask_word_tile(tile);
    }
    finish_case(argv[1]);

    /* K of 0x0700 and more can never clip eight kept dies, so every position keeps c' = 8 */
    start_case("wide", 2, 0x6b6f687568750006ull);
    set_recipe(0, 2, 0x0700, 0x0700, 0x0700);
    set_recipe(1, 3, 0x0800, 0xffff, 0x0700);
    for (unsigned tile = 0; tile < data.tiles; tile++) {
        wide_tile(tile);
    }
    finish_case(argv[1]);

    return 0;
}

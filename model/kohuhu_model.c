#include <stdio.h>
#include <stdlib.h>
#include "kohuhu_model.h"

static unsigned rounded_quotient(uint64_t numerator, uint64_t divisor)
{
    if ((2 * numerator) % (2 * divisor) == divisor) {
        fprintf(stderr, "kohuhu_model: tie in %llu / %llu\n",
                (unsigned long long)numerator, (unsigned long long)divisor);
        abort();
    }
    return (unsigned)((2 * numerator + divisor) / (2 * divisor));
}

void model_position(const uint8_t sample[DIES], const struct recipe *recipe,
                    struct position_result *result)
{
    uint8_t mask = 0xff;
    int64_t sum = 0;
    int64_t square_sum = 0;
    int64_t count = 0;

    for (unsigned pass = 0; pass < MAX_PASSES; pass++) {
        result->fail[pass] = 0;
        result->mask[pass] = 0;
    }

    for (unsigned pass = 0; pass < recipe->passes; pass++) {
        uint8_t kept = mask;
        int64_t k = recipe->k[pass];

        /* MASKED SUMS */
        sum = 0;
        square_sum = 0;
        count = 0;
        for (unsigned die = 0; die < DIES; die++) {
            if (mask >> die & 1) {
                sum += sample[die];
                square_sum += (int64_t)sample[die] * sample[die];
                count++;
            }
        }

        /* OUTLIER TEST */
        int64_t spread = count * square_sum - sum * sum;
        for (unsigned die = 0; die < DIES; die++) {
            int64_t deviation = count * sample[die] - sum;
            if ((mask >> die & 1) && 256 * deviation * deviation > k * spread) {
                result->fail[pass] |= (uint8_t)(1u << die);
            }
        }
        if (count >= 3) {
            kept = mask & (uint8_t)~result->fail[pass];
        }

        /* RE-SUM */
        sum = 0;
        square_sum = 0;
        count = 0;
        for (unsigned die = 0; die < DIES; die++) {
            if (kept >> die & 1) {
                sum += sample[die];
                square_sum += (int64_t)sample[die] * sample[die];
                count++;
            }
        }

        result->mask[pass] = kept;
        mask = kept;
    }

    /* MEAN AND VARIANCE */
    result->final_mask = mask;
    result->count = (unsigned)count;
    result->mean = 0;
    result->variance = 0;
    if (count > 0) {
        result->mean = rounded_quotient(16 * (uint64_t)sum, (uint64_t)count);
        result->variance = rounded_quotient(16 * (uint64_t)(count * square_sum - sum * sum),
                                            (uint64_t)(count * count));
    }
}

uint64_t model_position_word(const struct position_result *result, int tile_start)
{
    uint64_t word = 0;

    word |= (uint64_t)result->mean;
    word |= (uint64_t)result->variance << 12;
    word |= (uint64_t)result->count << 30;
    word |= (uint64_t)result->final_mask << 34;
    word |= (uint64_t)(tile_start != 0) << 42;
    return word;
}

static void tile_samples(const uint64_t beat[TILE_BEATS], uint8_t sample[POSITIONS][DIES])
{
    for (unsigned die = 0; die < DIES; die++) {
        for (unsigned die_beat = 0; die_beat < DIE_BEATS; die_beat++) {
            uint64_t data = beat[die * DIE_BEATS + die_beat];
            for (unsigned pixel = 0; pixel < 8; pixel++) {
                sample[8 * die_beat + pixel][die] = (uint8_t)(data >> (8 * pixel));
            }
        }
    }
}

void model_tile(const uint64_t beat[TILE_BEATS], const struct recipe *recipe,
                struct tile_result *result)
{
    static uint8_t sample[POSITIONS][DIES];

    tile_samples(beat, sample);
    for (unsigned position = 0; position < POSITIONS; position++) {
        model_position(sample[position], recipe, &result->position[position]);
    }
    for (unsigned pair = 0; pair < RESULT_BEATS; pair++) {
        result->beat[pair][0] = model_position_word(&result->position[2 * pair], pair == 0);
        result->beat[pair][1] = model_position_word(&result->position[2 * pair + 1], 0);
    }
}

#ifndef KOHUHU_MODEL_H
#define KOHUHU_MODEL_H

#include <stdint.h>

#define DIES 8
#define DIE_BEATS 128
#define TILE_BEATS 1024
#define POSITIONS 1024
#define RESULT_BEATS 512
#define MAX_PASSES 3

struct recipe {
    unsigned passes;                /* 2 or 3 */
    uint16_t k[MAX_PASSES];         /* unsigned 8.8 */
};

struct position_result {
    uint8_t fail[MAX_PASSES];       /* fail bits of each pass, before the c < 3 guard */
    uint8_t mask[MAX_PASSES];       /* new mask after each pass, 0 for a pass not run */
    uint8_t final_mask;             /* n of the last pass */
    unsigned count;                 /* c' */
    unsigned mean;                  /* unsigned 8.4 */
    unsigned variance;              /* unsigned 14.4 */
};

struct tile_result {
    struct position_result position[POSITIONS];
    uint64_t beat[RESULT_BEATS][2]; /* even position word, odd position word */
};

void model_position(const uint8_t sample[DIES], const struct recipe *recipe,
                    struct position_result *result);
uint64_t model_position_word(const struct position_result *result, int tile_start);
void model_tile(const uint64_t beat[TILE_BEATS], const struct recipe *recipe,
                struct tile_result *result);

#endif

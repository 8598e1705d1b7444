#include <math.h>
#include <stdint.h>
#include <string.h>

#ifdef __cplusplus
extern "C" {
#endif

/* Host arithmetic stands in as an independent reference: IEEE binary32 adds round to
   nearest even, and the rules of the function unit are applied around them. */

static float as_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t as_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint32_t flush(uint32_t bits)
{
    return ((bits >> 23) & 0xFFu) == 0 ? (bits & 0x80000000u) : bits;
}

unsigned int ref_fp32_add(unsigned int a, unsigned int b)
{
    volatile float sum = as_float(flush(a)) + as_float(flush(b));
    if (isnan(sum))
        return 0x7FC00000u;
    return flush(as_bits(sum));
}

unsigned int ref_bf16_mul(unsigned short a, unsigned short b)
{
    float fa = as_float(flush((uint32_t)a << 16));
    float fb = as_float(flush((uint32_t)b << 16));
    double product = (double)fa * (double)fb;
    if (isnan(fa) || isnan(fb) || isnan(product))
        return 0x7FC00000u;
    if (isinf(product) || fabs(product) >= ldexp(1.0, 128))
        return signbit(product) ? 0xFF800000u : 0x7F800000u;
    if (fabs(product) < ldexp(1.0, -126))
        return signbit(product) ? 0x80000000u : 0u;
    return as_bits((float)product);
}

/* Nearest BF16 by distance, ties to the even neighbour. The neighbour above the largest
   finite value is 2^128, which encodes as infinity. */
unsigned short ref_bf16_rne(unsigned int bits)
{
    float value = as_float(flush(bits));
    uint32_t sign = bits & 0x80000000u;
    uint32_t low_bits;
    double magnitude, low, high, ulp;
    int exponent;
    if (isnan(value))
        return 0x7FC0;
    if (isinf(value))
        return (unsigned short)(bits >> 16);
    if (value == 0.0f)
        return (unsigned short)(sign >> 16);
    magnitude = fabs((double)value);
    low_bits = as_bits(fabsf(value)) & 0xFFFF0000u;
    low = (double)as_float(low_bits);
    exponent = (int)((low_bits >> 23) & 0xFFu);
    ulp = ldexp(1.0, exponent - 127 - 7);
    high = low + ulp;
    if (magnitude - low < high - magnitude)
        return (unsigned short)((sign | low_bits) >> 16);
    if (magnitude - low > high - magnitude)
        return (unsigned short)(((sign | low_bits) >> 16) + 1);
    if (((low_bits >> 16) & 1u) == 0)
        return (unsigned short)((sign | low_bits) >> 16);
    return (unsigned short)(((sign | low_bits) >> 16) + 1);
}

unsigned int ref_mac8_step(unsigned int acc, unsigned short a, unsigned short b)
{
    int32_t product = (int32_t)(int8_t)(a & 0xFF) * (int32_t)(int8_t)(b & 0xFF);
    return acc + (uint32_t)product;
}

unsigned short ref_mac8_drain(unsigned int acc, int shift)
{
    int64_t value = (int64_t)(int32_t)acc;
    int64_t divisor = (int64_t)1 << shift;
    int64_t quotient = value >= 0 ? value / divisor : -((-value + divisor - 1) / divisor);
    if (quotient > 32767)
        quotient = 32767;
    if (quotient < -32768)
        quotient = -32768;
    return (unsigned short)(quotient & 0xFFFF);
}

unsigned short ref_alu(int op, unsigned short a, unsigned short b)
{
    int32_t sa = (int16_t)a;
    int32_t sb = (int16_t)b;
    int amount = b & 15;
    switch (op) {
    case 1:
        return (unsigned short)(a + b);
    case 2:
        return (unsigned short)(a - b);
    case 3:
        return (unsigned short)((uint32_t)a * (1u << amount));
    case 4:
        return (unsigned short)(int32_t)floor((double)sa / (double)(1 << amount));
    case 5:
        return sa < sb ? 1 : 0;
    case 6:
        return (unsigned short)(sa < sb ? b : a);
    default:
        return 0;
    }
}

#ifdef __cplusplus
}
#endif
